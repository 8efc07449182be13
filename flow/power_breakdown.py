import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description="Split the sign-off power of one level by class and by unit.")
parser.add_argument("folder", help="power folder of a sign-off run, or the run folder that holds it")
parser.add_argument("--top", type=int, default=0, metavar="N",
                    help="list the N largest cell types of each class, by unit")
parser.add_argument("--netlist",
                    help="routed netlist of the run, to split the engine-level logic of the tile by the registers it feeds")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"power_breakdown: {message}")


if arguments.top < 0:
    fail("--top must not be negative")

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "sequential_power_mw", "combinational_power_mw", "clock_power_mw", "macro_power_mw"]

REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
LIBRARY_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CLOCK_NETWORK = re.compile(r"^(clkbuf_|clock_trunk_)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

# units by instance name, first match wins
ENGINE = r"^u_engine_\d+\."

REPAIR = [
    ("layout repair", "port buffers", r"^(input|output)\d+$"),
    ("layout repair", "setup buffers", r"^(rebuffer|split)\d+$"),
    ("layout repair", "slew and wire buffers", r"^(load_slew|max_length|wire)\d+$"),
    ("layout repair", "hold buffers", r"^hold\d+$"),
    ("layout repair", "remapped gates", r"^remap\d+$"),
    ("layout repair", "scan port buffers", r"^scan_(in|out)_\d+_buffer$"),
]

ENDING = [
    ("spare cells", "", r"^spare_g\d+_"),
    ("fill and taps", "", r"^(FILLER_|TAP_|PHY_EDGE_)"),
]

UNITS = {
    "mlsd_tile": [
        ("branch metrics", "candidate register", ENGINE + r"u_branch_metrics\.candidate\["),
        ("branch metrics", "residual_base register", ENGINE + r"u_branch_metrics\.residual_base\["),
        ("branch metrics", "product registers", ENGINE + r"u_branch_metrics\.product_p[12]\["),
        ("branch metrics", "other registers and logic", ENGINE + r"u_branch_metrics\."),
        ("survivors", "register-exchange flops", ENGINE + r"u_survivors\.(survivor\[|column_group\[\d+\]\.columns\[)"),
        ("survivors", "multiplexers", ENGINE + r"u_survivors\.(?!column_group\[\d+\]\.u_clock_gate\.)"),
        ("ACS", "", ENGINE + r"u_acs\."),
        ("sample store", "", ENGINE + r"u_sample_store\.(?!u_\w+_gate\.)"),
        ("engine level", "control registers", ENGINE + r"[^.]*\$"),
        ("engine level", "logic", ENGINE + r"_\d+_$"),
        ("tile edge", "sample input flops", r"^sample_edge\[\d+\]\$"),
        ("tile edge", "other edge registers",
         r"^(rst_n|warm|load|tail|a|p1|p2)_edge(\[\d+\])?\$|^dec_(data\[\d+\]|valid)\$"),
        ("tile edge", "tile-level logic", r"^_\d+_$"),
        ("clock", "gates and their enables", r"^(u_clock_gate_\d+|u_(sample|output)_gate|u_engine_\d+\.u_sample_store\.u_\w+_gate"
                                             r"|u_engine_\d+\.u_survivors\.column_group\[\d+\]\.u_clock_gate)\."),
        ("clock", "tree leaf buffers", r"^clkbuf_leaf_"),
        ("clock", "tree buffers", r"^clkbuf_"),
    ] + REPAIR + ENDING,
    "mlsd": [
        ("window scheduler", "", r"^u_scheduler\."),
        ("sample spine", "", r"^u_sample_spine\."),
        ("decision tree", "", r"^u_decision_tree\."),
        ("output stage", "", r"^u_output_stage\."),
        ("adaptation", "", r"^u_adaptation\."),
        ("registers and crossings", "core registers", r"^u_core_registers\."),
        ("registers and crossings", "AHB slave", r"^u_ahb_slave\."),
        ("registers and crossings", "reset synchronizer", r"^u_reset_synchronizer\."),
        ("between units", "", r"^_\d+_$"),
        ("ECO cells", "", r"^eco_"),
        ("clock", "trunk", r"^clock_trunk_"),
        ("clock", "tree leaf buffers", r"^clkbuf_leaf_"),
        ("clock", "tree buffers", r"^clkbuf_"),
    ] + REPAIR + ENDING + [
        ("tiles", "", r"^u_tile_\d+$"),
    ],
}

# The engine's own cells hold the readout and, after synthesis, most of the ACS compare and
# select, so with a netlist they are split by the first registers they reach.
SPLITS = {
    "mlsd_tile": {
        "line": ("engine level", "logic"),
        "parts": [
            ("readout", r"^dec_(data\[\d+\]|valid)\$"),
            ("ACS compare and select", ENGINE + r"u_(acs|survivors)\."),
            ("window constants", ENGINE + r"u_branch_metrics\."),
        ],
        "rest": "control logic",
    },
}


# inputs
folder = arguments.folder.rstrip("/")
if os.path.isfile(os.path.join(folder, "power", "instances.tsv")):
    folder = os.path.join(folder, "power")
table_path = os.path.join(folder, "instances.tsv")
report_path = os.path.join(os.path.dirname(os.path.abspath(folder)), "report.json")
for path in (table_path, report_path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")

try:
    with open(report_path) as file:
        report = json.load(file)
except (OSError, ValueError) as error:
    fail(f"{report_path} is not readable: {error}")
if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
    fail(f"{report_path} has no figures")
figures = {}
for name in FIGURES:
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
        fail(f"{report_path} has no figure {name}")
    figures[name] = float(value)
level = report.get("top")
run = report.get("name", "?")
if level not in UNITS:
    fail(f"{report_path} is a run of '{level}', which has no unit table here")
rules = [(group, part, re.compile(pattern)) for group, part, pattern in UNITS[level]]


# instance table
def unit_of(name):
    for group, part, pattern in rules:
        if pattern.search(name):
            return (group, part)
    return ("unmatched", "")


instances = {}
with open(table_path, newline="") as file:
    header = file.readline().rstrip("\n").split("\t")
    if header != COLUMNS:
        fail(f"{table_path} starts with {header}, not {COLUMNS}")
    for number, line in enumerate(file, 2):
        if not line.endswith("\n"):
            fail(f"{table_path}:{number}: the table ends inside a row: {line.strip()!r}")
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
            fail(f"{table_path}:{number}: {len(fields)} fields, not {len(COLUMNS)}: {line.strip()!r}")
        try:
            watts = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{table_path}:{number}: a power is not a number: {line.strip()!r}")
        if not all(math.isfinite(value) and value >= 0 for value in watts):
            fail(f"{table_path}:{number}: a power is negative or not finite: {line.strip()!r}")
        internal, switching, leakage, total = watts
        if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-15:
            fail(f"{table_path}:{number}: the total is not the sum of its parts: {line.strip()!r}")
        name, cell = fields[0], fields[1]
        if name in instances:
            fail(f"{table_path}:{number}: instance {name} is listed twice")
        instances[name] = (cell, [value * 1e3 for value in watts])
if not instances:
    fail(f"{table_path} lists no instances")

units = {name: unit_of(name) for name in instances}
macros = {name for name, (cell, _) in instances.items() if not LIBRARY_CELL.search(cell)}
if figures["macro_power_mw"] > 0 and not macros:
    fail(f"{report_path} gives {figures['macro_power_mw']:.4f} mW to macros, but the table holds none")

# The table gives a hardened block no power of its own, so the run's macro figure is
# shared out equally over the blocks.
macro_share = figures["macro_power_mw"] / len(macros) if macros else 0.0


def power_class(name, cell):
    if not LIBRARY_CELL.search(cell):
        return "macros"
    if CLOCK_NETWORK.search(name) or CLOCK_GATE.search(cell):
        return "clock network"
    if REGISTER.search(cell):
        return "sequential"
    return "combinational"


# netlist split
def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S)
    match = re.search(r"\bmodule\s+(\w+)\s*\(.*?\);", text, re.S)
    if not match or match.group(1) != level:
        fail(f"{path} does not define module {level}")
    cells = {}
    for statement in text[match.end():].split(";"):
        statement = statement.strip()
        words = statement.split(None, 1)
        if not words or words[0] in ("wire", "input", "output", "inout", "endmodule", "assign"):
            continue
        found = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if not found:
            fail(f"{path}: cannot read '{statement[:80]}'")
        master, name, body = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net and "'" not in net:
                pins[pin] = net.lstrip("\\").strip()
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def split_engine_logic(path, split):
    cells = read_netlist(path)
    line = split["line"]
    wanted = [name for name, unit in units.items() if unit == line]
    missing = [name for name in wanted if name not in cells]
    if missing:
        fail(f"{path} lacks {len(missing)} instances of the table, {missing[0]} first")
    parts = [(part, re.compile(pattern)) for part, pattern in split["parts"]]

    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append(name)

    def endpoint(name):
        master = cells[name][0]
        return REGISTER.search(master) or CLOCK_GATE.search(master) or not LIBRARY_CELL.search(master)

    def mark(name):
        bits = 0
        for index, (_, pattern) in enumerate(parts):
            if pattern.search(name):
                bits |= 1 << index
        return bits

    # reach of every combinational cell, as a bit per part, in one pass after its loads
    reach = {}
    entered = set()
    for start in wanted:
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            outs = [net for pin, net in cells[name][1].items() if pin in OUTPUT_PINS]
            if not outs:
                fail(f"{path}: {name} ({cells[name][0]}) has no output pin")
            sinks = [sink for net in outs for sink in loads.get(net, [])]
            if done:
                bits = 0
                for sink in sinks:
                    bits |= mark(sink) if endpoint(sink) else reach.get(sink, 0)
                reach[name] = bits
                continue
            if name in entered:
                continue
            entered.add(name)
            stack.append((name, True))
            for sink in sinks:
                if not endpoint(sink) and sink not in entered:
                    stack.append((sink, False))

    for name in wanted:
        part = split["rest"]
        for index, (label, _) in enumerate(parts):
            if reach[name] >> index & 1:
                part = label
                break
        units[name] = (line[0], part)
    return [line[0] + ":" + part for part, _ in split["parts"]] + [line[0] + ":" + split["rest"]]


split_order = []
if arguments.netlist:
    if level not in SPLITS:
        fail(f"no netlist split is defined for {level}")
    split_order = split_engine_logic(arguments.netlist, SPLITS[level])


# sums
class_sum = defaultdict(float)
kind_sum = [0.0, 0.0, 0.0]
unit_rows = defaultdict(lambda: [0, 0, 0.0])
cell_rows = defaultdict(lambda: [0, 0.0])
for name, (cell, watts) in instances.items():
    power = watts[3] + (macro_share if name in macros else 0.0)
    kind = power_class(name, cell)
    class_sum[kind] += watts[3]
    for index in range(3):
        kind_sum[index] += watts[index]
    key = units[name]
    row = unit_rows[key]
    row[0] += 1 if REGISTER.search(cell) else 0
    row[1] += 1
    row[2] += power
    cell_rows[(kind, cell, key)][0] += 1
    cell_rows[(kind, cell, key)][1] += power

total = figures["power_mw"]
instances_total = sum(kind_sum)


def share(value):
    return f"{100 * value / total:5.1f}%" if total > 0 else "    -"


def label(key):
    group, part = key
    return f"{group}: {part}" if part else group


print(f"{run} ({level}), {len(instances):,} instances in {table_path}")
print()
print(f"{'class':<28} {'report mW':>10} {'share':>6} {'instances mW':>13}")
for name, figure, mine in [
    ("internal", "internal_power_mw", kind_sum[0]),
    ("switching", "switching_power_mw", kind_sum[1]),
    ("leakage", "leakage_power_mw", kind_sum[2]),
    ("sequential", "sequential_power_mw", class_sum["sequential"]),
    ("combinational", "combinational_power_mw", class_sum["combinational"]),
    ("clock network", "clock_power_mw", class_sum["clock network"]),
    ("macros", "macro_power_mw", class_sum["macros"]),
]:
    print(f"{name:<28} {figures[figure]:10.4f} {share(figures[figure])} {mine:13.4f}")
print(f"{'total':<28} {total:10.4f} {share(total)} {instances_total:13.4f}")
print()
difference = round(instances_total + figures["macro_power_mw"] - total, 4) + 0.0
print(f"instances {instances_total:.4f} mW + macro figure {figures['macro_power_mw']:.4f} mW"
      f" = {instances_total + figures['macro_power_mw']:.4f} mW against power_mw {total:.4f} mW,"
      f" difference {difference:+.4f} mW ({100 * difference / total if total else 0:+.2f}%)")
if class_sum["macros"] == 0 and macros:
    print(f"the table gives the {len(macros)} macros no power, so each takes {macro_share:.4f} mW of the macro figure")

# by unit
order = []
for group, part, _ in UNITS[level]:
    if (group, part) == SPLITS.get(level, {}).get("line") and split_order:
        order += [tuple(entry.split(":", 1)) for entry in split_order]
    else:
        order.append((group, part))
order.append(("unmatched", ""))
parts_of = defaultdict(list)
for key in order:
    parts_of[key[0]].append(key)

print()
print(f"{'unit':<50} {'flops':>6} {'cells':>8} {'mW':>9} {'share':>6}")
done = set()
for key in order:
    group = key[0]
    if group in done:
        continue
    done.add(group)
    keys = parts_of[group]
    for part in keys:
        flops, cells, power = unit_rows.get(part, [0, 0, 0.0])
        print(f"{label(part):<50} {flops:6,} {cells:8,} {power:9.4f} {share(power)}")
    if len(keys) > 1:
        flops = sum(unit_rows[part][0] for part in keys if part in unit_rows)
        cells = sum(unit_rows[part][1] for part in keys if part in unit_rows)
        power = sum(unit_rows[part][2] for part in keys if part in unit_rows)
        print(f"{group + ', all':<50} {flops:6,} {cells:8,} {power:9.4f} {share(power)}")
flops = sum(row[0] for row in unit_rows.values())
power = sum(row[2] for row in unit_rows.values())
print(f"{'total':<50} {flops:6,} {len(instances):8,} {power:9.4f} {share(power)}")

unmatched = sorted(name for name, key in units.items() if key == ("unmatched", ""))
for name in unmatched[:20]:
    print(f"  unmatched {name} ({instances[name][0]})")
if len(unmatched) > 20:
    print(f"  and {len(unmatched) - 20} more unmatched")

# largest cell types
if arguments.top:
    for kind in ("clock network", "sequential", "combinational"):
        rows = sorted(((value[1], value[0], cell, key) for (which, cell, key), value in cell_rows.items()
                       if which == kind), reverse=True)
        print()
        print(f"{kind}, largest {min(arguments.top, len(rows))} of {len(rows)} cell types by unit")
        for power, count, cell, key in rows[:arguments.top]:
            part = 100 * power / class_sum[kind] if class_sum[kind] else 0
            print(f"  {cell:<22} {label(key):<44} {count:6,} {power:9.4f} {part:5.1f}%")
