import argparse
import csv
import math
import shlex
import sys

parser = argparse.ArgumentParser(description="Write sign-off configurations that feed the top's supply nets at flip-chip bumps.")
parser.add_argument("--def", dest="def_file", default="build/mlsd/final.def")
parser.add_argument("--pitch", type=float, action="append", required=True, help="pitch of each rail's bumps in um; repeat for more patterns")
parser.add_argument("--align", choices=["centre", "corner"], default="centre")
parser.add_argument("--pad", type=float, default=16.0, help="side of the square bump pad in um")
parser.add_argument("--layer", default="M9")
parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"], metavar=("POWER", "GROUND"))
parser.add_argument("--points", type=int, default=5, help="source points along each strap under a pad")
parser.add_argument("--include", default="signoff/mlsd.toml")
parser.add_argument("--output", default="signoff/mlsd_bumps{pitch}.toml")
parser.add_argument("--macro", action="append", default=[], help="hardened block that counts with the power in the record")
parser.add_argument("--record", default="runs/signoff.csv")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"bump_sources: {message}")


# special nets of the routed top
def read_special_nets(path):
    units = None
    die = None
    lines = []
    inside = False
    with open(path) as file:
        for line in file:
            if inside:
                if line.startswith("END SPECIALNETS"):
                    break
                lines.append(line)
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(token) for token in line.replace("(", " ").replace(")", " ").split()[1:-1]]
            elif line.startswith("SPECIALNETS"):
                inside = True
    if units is None or die is None or not lines:
        fail(f"{path} has no units, die area or special nets")
    return units, die, " ".join(lines).split()


# straight wires on one layer, as (net, x1, y1, x2, y2) in database units
def layer_wires(tokens, layer, nets):
    wires = []
    net = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "-" and net is None:
            net = tokens[index + 1]
            index += 2
            continue
        if token == ";":
            net = None
        elif token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and net in nets:
            wire_layer = tokens[index + 1]
            index += 3
            points = []
            while index < len(tokens) and tokens[index] not in ("NEW", ";", "ROUTED", "FIXED", "COVER", "SHIELD"):
                if tokens[index] == "+":
                    if tokens[index + 1] not in ("SHAPE", "STYLE", "MASK"):
                        break
                    index += 3
                    continue
                if tokens[index] == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    previous = points[-1] if points else (None, None)
                    points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
                    index = tokens.index(")", index) + 1
                    continue
                index += 1
            if wire_layer == layer:
                for start, end in zip(points, points[1:]):
                    wires.append((net, *start, *end))
            continue
        index += 1
    return wires


# bump centres of one rail: offset in lattice steps of half a pitch, both even for power, both odd for ground
def bump_centres(origin_x, origin_y, pitch, die, odd):
    half = pitch / 2
    centres = []
    first_column = math.ceil((die[0] - origin_x) / half)
    first_row = math.ceil((die[1] - origin_y) / half)
    for column in range(first_column, math.floor((die[2] - origin_x) / half) + 1):
        for row in range(first_row, math.floor((die[3] - origin_y) / half) + 1):
            if column % 2 == odd and row % 2 == odd:
                centres.append((origin_x + column * half, origin_y + row * half))
    return centres


# points on the centre lines of a rail's wires under one pad
def pad_points(centre, half_pad, wires, count):
    points = []
    for x1, y1, x2, y2 in wires:
        if x1 == x2 and abs(x1 - centre[0]) <= half_pad:
            low, high = max(min(y1, y2), centre[1] - half_pad), min(max(y1, y2), centre[1] + half_pad)
            along = [(x1, value) for value in spread(low, high, count)]
        elif y1 == y2 and abs(y1 - centre[1]) <= half_pad:
            low, high = max(min(x1, x2), centre[0] - half_pad), min(max(x1, x2), centre[0] + half_pad)
            along = [(value, y1) for value in spread(low, high, count)]
        else:
            continue
        points.extend(along)
    return points


def spread(low, high, count):
    if high < low:
        return []
    if high - low < 1 or count == 1:
        return [round((low + high) / 2)]
    return sorted({round(low + (high - low) * step / (count - 1)) for step in range(count)})


# power of each hardened block from its recorded sign-off run
macro_power = {}
if arguments.macro:
    with open(arguments.record) as file:
        recorded = {(row["name"], row["figure"]): row["value"] for row in csv.DictReader(file)}
    for macro in arguments.macro:
        if (macro, "power_mw") not in recorded:
            fail(f"{arguments.record} has no power_mw of {macro}")
        macro_power[macro] = recorded[(macro, "power_mw")]

units, die, tokens = read_special_nets(arguments.def_file)
power_net, ground_net = arguments.nets
wires = layer_wires(tokens, arguments.layer, arguments.nets)
rail_wires = {net: [wire[1:] for wire in wires if wire[0] == net] for net in arguments.nets}
for net, found in rail_wires.items():
    if not found:
        fail(f"{net} has no {arguments.layer} wires in {arguments.def_file}")

# vertical power straps, for snapping the columns
power_columns = sorted({x1 for x1, y1, x2, y2 in rail_wires[power_net] if x1 == x2})
die_centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
half_pad = arguments.pad / 2 * units
command = shlex.join(["python3", "flow/bump_sources.py"] + sys.argv[1:])

print(f"{'pitch':>8} {'rail':<5} {'bumps':>5} {'fed':>4} {'points':>6}  shift")
for pitch_um in arguments.pitch:
    pitch = pitch_um * units

    # the corner puts a power bump on the lower left corner; centring puts the midpoint of a
    # power bump and its ground neighbour on the die centre
    if arguments.align == "corner":
        origin = (die[0], die[1])
    else:
        origin = (die_centre[0] - pitch / 4, die_centre[1] - pitch / 4)

    # the pads sit straight on the top straps, so the columns move sideways onto the nearest power strap
    shift = 0.0
    if power_columns:
        nearest = min(power_columns, key=lambda column: abs((column - origin[0] + pitch / 2) % pitch - pitch / 2))
        shift = (nearest - origin[0] + pitch / 2) % pitch - pitch / 2
    origin = (origin[0] + shift, origin[1])

    sources = {}
    summary = []
    for net, odd in ((power_net, 0), (ground_net, 1)):
        centres = bump_centres(origin[0], origin[1], pitch, die, odd)
        fed = 0
        points = []
        for centre in centres:
            under = pad_points(centre, half_pad, rail_wires[net], arguments.points)
            fed += bool(under)
            points.extend(under)
        if not points:
            fail(f"no {net} bump at {pitch_um} um lies on a {arguments.layer} strap of {net}")
        sources[net] = points
        summary.append((net, len(centres), fed))
        print(f"{pitch_um:8.3f} {net:<5} {len(centres):5d} {fed:4d} {len(points):6d}  {shift / units:+.3f}")

    name = arguments.output.format(pitch=round(pitch_um))
    with open(name, "w") as file:
        file.write(f"# generated by {command}\n")
        file.write(f'include = "{arguments.include}"\n\n')
        placed = {"centre": "centred on the die", "corner": "from the lower left corner"}[arguments.align]
        counts = " and ".join(f"{fed} of {total} {net}" for net, total, fed in summary)
        file.write(f"# {arguments.pad:g} um pads in a checkerboard, {pitch_um:g} um apart on each rail, {placed} "
                   f"and moved {shift / units:+.3f} um in x onto the straps\n")
        file.write(f"# {counts} bumps lie on a strap of their own net\n")
        file.write("[power]\n")
        if macro_power:
            file.write("# without a run of its own under build/signoff a block counts with its Liberty power alone\n")
        for macro, power in macro_power.items():
            file.write(f"macro_mw.{macro} = {power}\n")
        for net in arguments.nets:
            file.write(f"sources.{net} = [\n")
            for x, y in sources[net]:
                file.write(f'    ["{arguments.layer}", {x / units:.3f}, {y / units:.3f}],\n')
            file.write("]\n")
