import argparse
import heapq
import os
import re
import sys
import time

import numpy as np

parser = argparse.ArgumentParser(description="Split the static drop of one supply net of the top by region and by layer.")
parser.add_argument("--ir", default="build/signoff/mlsd_bumps124/ir", help="folder of the sign-off drop analysis")
parser.add_argument("--net", default="VSS")
parser.add_argument("--def", dest="def_file", help="layout the run analysed; by default the copy in the run's layout folder")
parser.add_argument("--lef", action="append", help="abstract of a hardened block; repeat for more")
parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V")
parser.add_argument("--top", type=int, default=10, help="rows of the worst instance table")
parser.add_argument("--limit", type=float, default=5.0,
                    help="largest mismatch allowed, in %% of the worst drop and of the loss in the grid")
parser.add_argument("--slack", type=float, default=0.01, help="slack in mV of the resistors the path may follow")
parser.add_argument("--snap", type=float, default=0.5, help="largest distance in um from a terminal to its rail node")
parser.add_argument("--width", action="append", default=[], metavar="LAYER=UM",
                    help="replace the width of every wire of a layer, to test the check")
arguments = parser.parse_args()

started = time.time()

# coordinates are held in units of 0.1 nm, the resolution of the solver's tables
SCALE = 10000
CELL = 20000
GRID = 1 << 20


def fail(message):
    sys.exit(f"ir_split: {message}")


def need_file(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")


# width overrides
overrides = {}
for item in arguments.width:
    layer, _, value = item.partition("=")
    try:
        overrides[layer] = float(value)
    except ValueError:
        fail(f"--width {item} is not LAYER=UM")
    if overrides[layer] <= 0:
        fail(f"--width {item} is not positive")


# solver run settings
def read_script(path):
    need_file(path)
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"set ::so::(\w+) (.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    for key in ("net", "volts", "ohms", "sources", "watts"):
        if key not in settings:
            fail(f"{path} sets no ::so::{key}")

    words = re.findall(r'"([^"]*)"', settings["ohms"])
    if not words or len(words) % 2:
        fail(f"{path}: the resistance list does not hold pairs")
    ohms = []
    for name, value in zip(words[0::2], words[1::2]):
        try:
            ohms.append((name, float(value)))
        except ValueError:
            fail(f"{path}: resistance of {name} is '{value}'")

    pattern = r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]'
    sources = [(layer, *map(int, box)) for layer, *box in re.findall(pattern, settings["sources"])]
    if not sources or re.sub(pattern, "", settings["sources"]).replace(" ", "") != "[list]":
        fail(f"{path}: the source list does not parse")

    words = re.findall(r'"([^"]*)"', settings["watts"])
    if len(words) % 2:
        fail(f"{path}: the power list does not hold pairs")
    try:
        watts = {re.sub(r"\\(.)", r"\1", name): float(value) for name, value in zip(words[0::2], words[1::2])}
    except ValueError:
        fail(f"{path}: the power list holds a value that is not a number")

    net = settings["net"].strip('"')
    volts = float(settings["volts"].strip('"'))
    return net, volts, ohms, sources, watts


# solver output tables
def read_table(path, header, columns):
    need_file(path)
    with open(path, "rb") as file:
        data = file.read()
    first = data[:data.find(b"\n")].decode(errors="replace").rstrip("\r")
    if first != header:
        fail(f"{path}: header is '{first}', expected '{header}'")
    ends = np.flatnonzero(np.frombuffer(data, np.uint8) == 10)
    longest = int(np.diff(ends).max()) if len(ends) > 1 else len(data)
    del data
    dtype = [(name, f"S{longest}" if kind == "name" else kind) for name, kind in columns]
    try:
        table = np.loadtxt(path, delimiter=",", skiprows=1, dtype=dtype, comments=None, ndmin=1)
    except ValueError as error:
        with open(path, errors="replace") as file:
            for number, line in enumerate(file, 1):
                fields = line.rstrip("\r\n").split(",")
                if number == 1:
                    continue
                if len(fields) != len(columns):
                    fail(f"{path}: line {number} has {len(fields)} fields, not {len(columns)}: {line.strip()}")
                for field, (name, kind) in zip(fields, columns):
                    if kind == "f8":
                        try:
                            float(field)
                        except ValueError:
                            fail(f"{path}: line {number} has '{field}' for {name}: {line.strip()}")
        fail(f"{path}: {str(error).split(';')[0]}")
    if len(table) == 0:
        fail(f"{path} holds no rows")
    for name, kind in columns:
        if kind == "f8" and not np.all(np.isfinite(table[name])):
            fail(f"{path}: column {name} holds a value that is not finite")
    return table


# abstracts of the hardened blocks
def read_lef(paths):
    macros = {}
    for path in paths:
        need_file(path)
        with open(path) as file:
            tokens = re.sub(r"#.*", "", file.read()).split()
        index = 0
        macro_name = pin_name = layer = None
        while index < len(tokens):
            token = tokens[index]
            following = tokens[index + 1] if index + 1 < len(tokens) else None
            if token == "MACRO":
                macro_name = following
                macros[macro_name] = {"size": None, "pins": {}, "path": path}
                index += 2
                continue
            if macro_name is None:
                index += 1
                continue
            macro = macros[macro_name]
            if token == "END" and following == macro_name:
                if macro["size"] is None:
                    fail(f"{path}: macro {macro_name} has no SIZE")
                macro_name = pin_name = None
                index += 2
                continue
            if token == "END" and pin_name is not None and following == pin_name:
                pin_name = None
                index += 2
                continue
            if token == "SIZE":
                macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
                index += 5
                continue
            if token == "PIN":
                pin_name = following
                macro["pins"].setdefault(pin_name, [])
                index += 2
                continue
            if pin_name is not None:
                if token == "LAYER":
                    layer = following
                    index += 3
                    continue
                if token == "RECT":
                    values = tokens[index + 1:index + 5]
                    if values[0] == "MASK":
                        values = tokens[index + 3:index + 7]
                        index += 2
                    macro["pins"][pin_name].append((layer, *map(float, values)))
                    index += 6
                    continue
                if token in ("POLYGON", "VIA"):
                    fail(f"{path}: {token} shapes of pin {pin_name} of {macro_name} are not handled")
            index += 1
    return macros


def place(point, size, origin, orient):
    x, y = point
    width, height = size
    moved = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orient not in moved:
        fail(f"orientation {orient} is not handled")
    return origin[0] + moved[orient][0], origin[1] + moved[orient][1]


def statements(lines):
    tokens = []
    for line in lines:
        for token in line.split():
            tokens.append(token)
            if token == ";":
                yield tokens
                tokens = []


# via definitions around their origin
def read_via(tokens, path):
    name = tokens[1]
    fields = {}
    rects = []
    index = 2
    while index < len(tokens):
        if tokens[index] == "+":
            key = tokens[index + 1]
            if key == "RECT":
                values = tokens[index + 2:index + 10]
                if values[0] == "+" or values[1] != "(":
                    fail(f"{path}: via {name} has a masked RECT, which is not handled")
                rects.append((values[0], int(values[2]), int(values[3]), int(values[6]), int(values[7])))
                index += 10
                continue
            stop = index + 2
            while stop < len(tokens) and tokens[stop] not in ("+", ";"):
                stop += 1
            fields[key] = tokens[index + 2:stop]
            index = stop
            continue
        index += 1
    for key in ("PATTERN", "POLYGON"):
        if key in fields:
            fail(f"{path}: via {name} uses {key}, which is not handled")
    if "VIARULE" in fields:
        for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
            if key not in fields:
                fail(f"{path}: via {name} has no {key}")

    if "VIARULE" in fields:
        cut_x, cut_y = map(int, fields["CUTSIZE"])
        bottom, cut, top = fields["LAYERS"]
        space_x, space_y = map(int, fields["CUTSPACING"])
        enclosure = list(map(int, fields["ENCLOSURE"]))
        rows, columns = map(int, fields.get("ROWCOL", ["1", "1"]))
        origin = list(map(int, fields.get("ORIGIN", ["0", "0"])))
        offset = list(map(int, fields.get("OFFSET", ["0", "0", "0", "0"])))
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        cut_box = (origin[0] - half_x, origin[1] - half_y, origin[0] + half_x, origin[1] + half_y)
        metals = []
        for layer, extend_x, extend_y, shift_x, shift_y in (
                (bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                (top, enclosure[2], enclosure[3], offset[2], offset[3])):
            metals.append((layer, cut_box[0] - extend_x + shift_x, cut_box[1] - extend_y + shift_y,
                           cut_box[2] + extend_x + shift_x, cut_box[3] + extend_y + shift_y))
        along_x = cut_box[0] + cut_x / 2 + np.arange(columns) * (cut_x + space_x)
        along_y = cut_box[1] + cut_y / 2 + np.arange(rows) * (cut_y + space_y)
        centres = np.stack(np.meshgrid(along_x, along_y), axis=-1).reshape(-1, 2)
        return {"layers": (bottom, cut, top), "centres": centres, "box": cut_box, "metals": metals}

    layers = sorted({rect[0] for rect in rects}, key=lambda layer: positions.get(layer, -1))
    if len(layers) != 3 or any(layer not in positions for layer in layers):
        fail(f"{path}: via {name} does not join two layers of the resistance list through one cut layer")
    bottom, cut, top = layers
    cuts = [rect[1:] for rect in rects if rect[0] == cut]
    box = (min(r[0] for r in cuts), min(r[1] for r in cuts), max(r[2] for r in cuts), max(r[3] for r in cuts))
    metals = [rect for rect in rects if rect[0] in (bottom, top)]
    centres = np.array([((r[0] + r[2]) / 2, (r[1] + r[3]) / 2) for r in cuts])
    return {"layers": (bottom, cut, top), "centres": centres, "box": box, "metals": metals}


# layout
def read_def(path, net, macro_masters):
    need_file(path)
    units = die = None
    section = None
    lines = {"VIAS": [], "PINS": [], "SPECIALNETS": []}
    masters = {}
    placed = []
    with open(path) as file:
        for line in file:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(token) for token in line.replace("(", " ").replace(")", " ").split()[1:5]]
                else:
                    word = line.split(maxsplit=1)[0] if line.strip() else ""
                    if word in ("VIAS", "PINS", "SPECIALNETS", "COMPONENTS"):
                        section = word
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                tokens = line.split()
                if tokens and tokens[0] == "-":
                    masters[tokens[1].replace("\\", "")] = tokens[2]
                    if tokens[2] in macro_masters:
                        placed.append(tokens)
                continue
            lines[section].append(line)
    if units is None or die is None:
        fail(f"{path} has no units or die area")

    vias = {}
    for tokens in statements(lines["VIAS"]):
        if tokens[0] == "-":
            vias[tokens[1]] = read_via(tokens, path)

    macros = []
    for tokens in placed:
        if "(" not in tokens or ";" not in tokens:
            fail(f"{path}: the placement of {tokens[1]} is not on one line")
        at = tokens.index("(")
        macros.append((tokens[1], tokens[2], int(tokens[at + 1]) / units, int(tokens[at + 2]) / units, tokens[at + 4]))

    # pins of the net become plain wires in the solver run
    wires = []
    for tokens in statements(lines["PINS"]):
        if "NET" not in tokens or tokens[tokens.index("NET") + 1] != net:
            continue
        ports = [[[], None]]
        for index, token in enumerate(tokens):
            if token == "PORT" and (ports[-1][0] or ports[-1][1]):
                ports.append([[], None])
            elif token == "LAYER":
                values = tokens[index + 1:index + 9]
                if values[1] != "(":
                    fail(f"{path}: a pin shape of {net} has options, which are not handled")
                ports[-1][0].append((values[0], int(values[2]), int(values[3]), int(values[6]), int(values[7])))
            elif token in ("PLACED", "FIXED", "COVER"):
                ports[-1][1] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            elif token in ("POLYGON", "VIA"):
                fail(f"{path}: pin {token} shapes of {net} are not handled")
        for boxes, location in ports:
            if location is None or location[2] != "N":
                fail(f"{path}: a pin of {net} is not placed in orientation N")
            for layer, x1, y1, x2, y2 in boxes:
                wires.append((layer, x1 + location[0], y1 + location[1], x2 + location[0], y2 + location[1]))

    # special wiring of the net
    use = None
    pins = set()
    placed_vias = []
    found = False
    for tokens in statements(lines["SPECIALNETS"]):
        if tokens[0] != "-" or tokens[1] != net:
            continue
        found = True
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            if tokens[index + 1] != "PIN":
                pins.add(tokens[index + 2])
            index += 4
        layer = None
        width = 0
        points = []
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and tokens[index + 1] == "USE":
                use = tokens[index + 2]
            if token in ("ROUTED", "FIXED", "COVER", "NEW"):
                layer, width = tokens[index + 1], int(tokens[index + 2])
                points = []
                index += 3
                continue
            if token == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            if token == "+" and tokens[index + 1] == "RECT":
                values = tokens[index + 2:index + 10]
                wires.append((values[0], int(values[2]), int(values[3]), int(values[6]), int(values[7])))
                index += 10
                continue
            if token == "+" and tokens[index + 1] in ("POLYGON", "VIA", "SHIELD"):
                fail(f"{path}: special {tokens[index + 1]} shapes of {net} are not handled")
            if token == "+" and tokens[index + 1] not in ("ROUTED", "FIXED", "COVER"):
                layer = None
                index += 2
                while tokens[index] not in ("+", ";"):
                    index += 1
                continue
            if token == "(" and layer is not None:
                x, y = tokens[index + 1], tokens[index + 2]
                previous = points[-1] if points else (None, None)
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                if tokens[index + 3] != ")":
                    fail(f"{path}: a wire of {net} has an extension, which is not handled")
                if points and width:
                    (x1, y1), (x2, y2) = previous, point
                    if x1 != x2 and y1 != y2:
                        fail(f"{path}: a wire of {net} on {layer} is not straight")
                    half = width / 2
                    if y1 == y2:
                        wires.append((layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half))
                    else:
                        wires.append((layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
                points.append(point)
                index += 4
                continue
            if layer is not None and token in vias:
                if index + 1 < len(tokens) and tokens[index + 1] == "DO":
                    fail(f"{path}: via arrays with DO are not handled")
                placed_vias.append((token, *points[-1]))
                index += 1
                continue
            if layer is not None and token in ("N", "S", "E", "W", "FN", "FS", "FE", "FW") and tokens[index - 1] in vias:
                if token != "N":
                    fail(f"{path}: a rotated via of {net} is not handled")
                index += 1
                continue
            if layer is not None and token not in ("+", ";") and not token.lstrip("-").isdigit():
                fail(f"{path}: '{token}' in the wiring of {net} is neither a point nor a known via")
            index += 1
    if not found:
        fail(f"{path} has no special net {net}")
    if use not in ("POWER", "GROUND"):
        fail(f"{path}: special net {net} is neither USE POWER nor USE GROUND")

    via_list = []
    for name, x, y in placed_vias:
        via = vias[name]
        box = via["box"]
        via_list.append((*via["layers"], via["centres"], x, y, box[0] + x, box[1] + y, box[2] + x, box[3] + y))
        for layer, x1, y1, x2, y2 in via["metals"]:
            wires.append((layer, x1 + x, y1 + y, x2 + x, y2 + y, True))
    return units, die, use, pins, masters, macros, wires, via_list


# point and box pairs that share a grid cell
def near_boxes(boxes, points, cell=CELL):
    if len(boxes) == 0 or len(points) == 0:
        return np.zeros(0, np.int64), np.zeros(0, np.int64)
    low_x, low_y = boxes[:, 0] // cell, boxes[:, 1] // cell
    span_x = boxes[:, 2] // cell - low_x + 1
    counts = span_x * (boxes[:, 3] // cell - low_y + 1)
    owner = np.repeat(np.arange(len(boxes)), counts)
    step = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
    cell_x = low_x[owner] + step % span_x[owner]
    cell_y = low_y[owner] + step // span_x[owner]
    keys = cell_x * GRID + cell_y
    order = np.argsort(keys, kind="stable")
    keys, owner = keys[order], owner[order]
    point_keys = (points[:, 0] // cell) * GRID + points[:, 1] // cell
    first = np.searchsorted(keys, point_keys, "left")
    found = np.searchsorted(keys, point_keys, "right") - first
    point = np.repeat(np.arange(len(points)), found)
    slot = np.repeat(first, found) + np.arange(found.sum()) - np.repeat(np.cumsum(found) - found, found)
    return point, owner[slot]


def inside(boxes, x, y, margin):
    return (x >= boxes[:, 0] - margin) & (x <= boxes[:, 2] + margin) & (y >= boxes[:, 1] - margin) & (y <= boxes[:, 3] + margin)


# inputs
ir = arguments.ir
net = arguments.net
script_path = os.path.join(ir, f"{net}.tcl")
voltage_path = os.path.join(ir, f"{net}.voltage.csv")
current_path = os.path.join(ir, f"{net}.current.csv")
lef_paths = arguments.lef if arguments.lef else ["build/mlsd_tile/views/mlsd_tile.lef"]
if arguments.def_file is None:
    arguments.def_file = os.path.normpath(os.path.join(ir, os.pardir, "layout", "final.def"))
for path in (script_path, voltage_path, current_path, arguments.def_file, *lef_paths):
    need_file(path)

script_net, script_volts, ohms, sources, watts = read_script(script_path)
if script_net != net:
    fail(f"{script_path} analysed {script_net}, not {net}")
if abs(script_volts - arguments.supply) > 1e-9:
    fail(f"{script_path} ran with a supply of {script_volts} V, not {arguments.supply} V")
stack = [name for name, value in ohms]
resistance = dict(ohms)
positions = {name: index for index, name in enumerate(stack)}

voltages = read_table(voltage_path, "Instance,Terminal,Layer,X location,Y location,Voltage",
                      [("instance", "name"), ("terminal", "name"), ("layer", "name"), ("x", "f8"), ("y", "f8"), ("volts", "f8")])
currents = read_table(current_path, "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current",
                      [("layer0", "S16"), ("x0", "f8"), ("y0", "f8"), ("layer1", "S16"), ("x1", "f8"), ("y1", "f8"), ("amps", "f8")])
if np.any(currents["amps"] < 0):
    fail(f"{current_path} holds negative currents")

lef_macros = read_lef(lef_paths)
units, die, use, net_pins, masters, macros, wires, via_list = read_def(arguments.def_file, net, set(lef_macros))
if SCALE % units:
    fail(f"{arguments.def_file}: {units} database units per micron do not divide the grid of {SCALE} per micron")
to_grid = SCALE // units


def layer_positions(names, path):
    unique, inverse = np.unique(names, return_inverse=True)
    mapped = []
    for name in unique:
        text = name.decode()
        if text not in positions:
            fail(f"{path}: layer {text} is not in the resistance list")
        mapped.append(positions[text])
    return np.array(mapped, np.int64)[inverse]


# nodes of the solved grid
position0 = layer_positions(currents["layer0"], current_path)
position1 = layer_positions(currents["layer1"], current_path)
grid = [np.rint(currents[column] * SCALE).astype(np.int64) for column in ("x0", "y0", "x1", "y1")]
for values in grid:
    if values.min() < 0 or values.max() >= 1 << 25:
        fail(f"{current_path} holds a node outside the range of the index")
keys = np.concatenate([(position0 << 50) | (grid[0] << 25) | grid[1], (position1 << 50) | (grid[2] << 25) | grid[3]])
node_keys, inverse = np.unique(keys, return_inverse=True)
node0, node1 = inverse[:len(currents)], inverse[len(currents):]
node_count = len(node_keys)
node_position = node_keys >> 50
node_x = (node_keys >> 25) & ((1 << 25) - 1)
node_y = node_keys & ((1 << 25) - 1)
del keys, inverse

# resistor classes by layer and cut layer
low, high = np.minimum(position0, position1), np.maximum(position0, position1)
is_via = low != high
for a, b in set(zip(low[is_via].tolist(), high[is_via].tolist())):
    if b - a != 2:
        fail(f"{current_path}: a resistor joins {stack[a]} and {stack[b]}, with no single via layer between them in the resistance list")
edge_class = np.where(is_via, low + 1, low)
ohms_of_class = np.array([value for name, value in ohms])
dx = np.abs(grid[2] - grid[0])
dy = np.abs(grid[3] - grid[1])
edge_ohms = np.full(len(currents), np.nan)

# wire shapes
wire_boxes = {}
for layer, x1, y1, x2, y2, *metal in wires:
    wire_boxes.setdefault(layer, []).append((x1 * to_grid, y1 * to_grid, x2 * to_grid, y2 * to_grid, bool(metal)))
for name, master, x, y, orient in macros:
    macro = lef_macros[master]
    for pin in net_pins:
        for layer, x1, y1, x2, y2 in macro["pins"].get(pin, []):
            corners = [place(point, macro["size"], (x, y), orient) for point in ((x1, y1), (x2, y2))]
            xs, ys = [c[0] * SCALE for c in corners], [c[1] * SCALE for c in corners]
            wire_boxes.setdefault(layer, []).append((min(xs), min(ys), max(xs), max(ys), False))
shape_boxes = {}
box_of_via = {}
for layer, boxes in wire_boxes.items():
    if layer not in positions:
        fail(f"{arguments.def_file}: layer {layer} of {net} is not in the resistance list")
    boxes = np.rint(np.array(boxes)).astype(np.int64)
    shape_boxes[layer] = boxes[:, :4]
    box_of_via[layer] = boxes[:, 4].astype(bool)
for layer in overrides:
    if layer not in shape_boxes:
        fail(f"--width names {layer}, which has no wires of {net}")

# the solver takes the longer offset between two nodes as the length and the side of its shape across it as the
# width, so a resistor across a strap has nearly no resistance; the widest side across among the shapes that hold
# a resistor stands for the merged shape of the solver
margin = int(round(0.5 * to_grid))
override_count = 0
for position in np.unique(low[~is_via]).tolist():
    layer = stack[position]
    rows = np.flatnonzero(~is_via & (low == position))
    boxes = shape_boxes.get(layer)
    if boxes is None:
        fail(f"{current_path}: {len(rows)} wire resistors on {layer}, which has no shapes of {net} in the layout")
    middle = np.stack([(grid[0][rows] + grid[2][rows]) // 2, (grid[1][rows] + grid[3][rows]) // 2], axis=1)
    point, box = near_boxes(boxes + np.array([-margin, -margin, margin, margin]), middle)
    row = rows[point]
    holds = inside(boxes[box], grid[0][row], grid[1][row], margin) & inside(boxes[box], grid[2][row], grid[3][row], margin)
    row, box = row[holds], box[holds]
    side_x, side_y = boxes[box, 2] - boxes[box, 0], boxes[box, 3] - boxes[box, 1]
    across = np.where(dx[row] > dy[row], side_y, side_x).astype(float)
    if layer in overrides:
        narrow = (across == np.minimum(side_x, side_y)) & ~box_of_via[layer][box]
        across[narrow] = overrides[layer] * SCALE
        override_count += len(np.unique(row[narrow]))
    width = np.zeros(len(currents))
    np.maximum.at(width, row, across)
    missing = rows[width[rows] == 0]
    if len(missing):
        first = missing[0]
        fail(f"{len(missing)} wire resistors on {layer} lie in no shape of {net}, the first from "
             f"({grid[0][first] / SCALE}, {grid[1][first] / SCALE}) to ({grid[2][first] / SCALE}, "
             f"{grid[3][first] / SCALE}); was the layout changed after the run?")
    length = np.maximum(dx[rows], dy[rows])
    edge_ohms[rows] = resistance[layer] * length / width[rows]

# via resistors to their arrays
via_layers = np.array([positions.get(v[1], -1) for v in via_list], np.int64)
if np.any(via_layers < 0):
    fail(f"{arguments.def_file}: a via of {net} is on a cut layer that is not in the resistance list")
via_cuts = np.array([len(v[3]) for v in via_list], np.int64)
via_boxes = np.rint(np.array([v[6:10] for v in via_list], float).reshape(-1, 4) * to_grid).astype(np.int64)
edge_array = np.full(len(currents), -1)
reach = int(round(1.0 * SCALE))
for position in np.unique(edge_class[is_via]).tolist():
    rows = np.flatnonzero(is_via & (edge_class == position))
    arrays = np.flatnonzero(via_layers == position)
    if len(arrays) == 0:
        fail(f"{current_path}: {len(rows)} resistors on {stack[position]}, which has no vias of {net} in the layout")
    middle = np.stack([(grid[0][rows] + grid[2][rows]) // 2, (grid[1][rows] + grid[3][rows]) // 2], axis=1)
    boxes = via_boxes[arrays]
    point, box = near_boxes(boxes + np.array([-reach, -reach, reach, reach]), middle)
    row = rows[point]
    gap = np.zeros(len(row), np.int64)
    for x_column, y_column in ((0, 1), (2, 3)):
        gap = np.maximum(gap, np.maximum.reduce([boxes[box, 0] - grid[x_column][row], grid[x_column][row] - boxes[box, 2],
                                                 boxes[box, 1] - grid[y_column][row], grid[y_column][row] - boxes[box, 3],
                                                 np.zeros(len(row), np.int64)]))
    order = np.lexsort((gap, row))
    row, box, gap = row[order], box[order], gap[order]
    first = np.ones(len(row), bool)
    first[1:] = row[1:] != row[:-1]
    row, box, gap = row[first], box[first], gap[first]
    row, box = row[gap <= reach], box[gap <= reach]
    edge_array[row] = arrays[box]
    lost = rows[edge_array[rows] < 0]
    if len(lost):
        first = lost[0]
        fail(f"{len(lost)} resistors on {stack[position]} lie near no via of {net}, the first at "
             f"({grid[0][first] / SCALE}, {grid[1][first] / SCALE}); was the layout changed after the run?")

# nodes on the centre line of their shape are merged first
node_centre = np.zeros(node_count, bool)
for layer, boxes in shape_boxes.items():
    members = np.flatnonzero(node_position == positions[layer])
    if len(members) == 0:
        continue
    point, box = near_boxes(boxes, np.stack([node_x[members], node_y[members]], axis=1))
    holds = inside(boxes[box], node_x[members[point]], node_y[members[point]], 0)
    point, box = point[holds], box[holds]
    area = (boxes[box, 2] - boxes[box, 0]) * (boxes[box, 3] - boxes[box, 1])
    order = np.lexsort((-area, point))
    point, box = point[order], box[order]
    first = np.ones(len(point), bool)
    first[1:] = point[1:] != point[:-1]
    point, box = point[first], box[first]
    centre_x = (boxes[box, 0] + boxes[box, 2]) // 2 // to_grid * to_grid
    centre_y = (boxes[box, 1] + boxes[box, 3]) // 2 // to_grid * to_grid
    node_centre[members[point]] = (node_x[members[point]] == centre_x) | (node_y[members[point]] == centre_y)


# cut and node pairs of one array within half a micron
def cut_candidates(cut_array, cut_points, keeper_array, keeper_node):
    keeper_points = np.stack([node_x[keeper_node], node_y[keeper_node]], axis=1)
    cap = SCALE // 2
    found = []
    for begin in range(0, len(cut_points), 1 << 19):
        cut, keeper = near_boxes(np.hstack([keeper_points - cap, keeper_points + cap]), cut_points[begin:begin + (1 << 19)], cap)
        cut += begin
        distance = np.abs(cut_points[cut] - keeper_points[keeper]).max(axis=1)
        valid = (keeper_array[keeper] == cut_array[cut]) & (distance <= cap)
        found.append((cut[valid], keeper[valid], distance[valid]))
    cut, keeper, distance = (np.concatenate(parts) for parts in zip(*found))
    rank = ((~node_centre[keeper_node]).astype(np.int64) << 50) | (keeper_points[:, 0] << 25) | keeper_points[:, 1]
    first, second = near_boxes(np.hstack([keeper_points - cap, keeper_points + cap]), keeper_points, cap)
    pair = (keeper_array[first] == keeper_array[second]) & (first != second)
    spacing = np.abs(keeper_points[first[pair]] - keeper_points[second[pair]]).max(axis=1)
    return {"cut": cut, "keeper": keeper, "distance": distance, "rank": rank[keeper], "node": keeper_node,
            "spacing": int(spacing.min()) if len(spacing) else cap + 1, "count": len(cut_points)}


# the solver keeps the first node (centre line first, then by x and y) and merges into it every node within
# its radius, so a cut goes to the first node within the radius, or else to the nearest one
def cut_owners(candidates, radius):
    owner = np.full(candidates["count"], -1)
    for within, by_distance in ((candidates["distance"] <= radius, False), (None, True)):
        chosen = within if within is not None else owner[candidates["cut"]] < 0
        cut = candidates["cut"][chosen]
        key = candidates["distance"][chosen] if by_distance else candidates["rank"][chosen]
        order = np.lexsort((key, cut))
        cut, keeper = cut[order], candidates["keeper"][chosen][order]
        first = np.ones(len(cut), bool)
        first[1:] = cut[1:] != cut[:-1]
        owner[cut[first]] = candidates["node"][keeper[first]]
    return owner


# the radius of a side starts just under the closest spacing of the nodes it kept, and drops to a closer cut
# distance where that maps more arrays, because nodes off the cut grid bound it more tightly
if len(via_list) * node_count * node_count >= 1 << 62:
    fail("the grid is too large for the keys of its via resistors")
edge_cuts = np.zeros(len(currents))
split_by_share = np.zeros(len(via_list), bool)
radius_used = {}
for position in np.unique(edge_class[is_via]).tolist():
    rows = np.flatnonzero(is_via & (edge_class == position))
    row_array = edge_array[rows]
    lower_end = np.where(position0[rows] < position1[rows], node0[rows], node1[rows])
    upper_end = np.where(position0[rows] < position1[rows], node1[rows], node0[rows])
    arrays = np.unique(row_array)
    cut_array = np.repeat(arrays, via_cuts[arrays])
    cut_points = np.rint(np.concatenate([via_list[a][3] + np.array(via_list[a][4:6]) for a in arrays]) * to_grid).astype(np.int64)
    sides = []
    for ends in (lower_end, upper_end):
        keepers = np.unique(np.stack([row_array, ends], axis=1), axis=0)
        sides.append(cut_candidates(cut_array, cut_points, keepers[:, 0], keepers[:, 1]))
    wanted_keys = (row_array * node_count + lower_end) * node_count + upper_end
    wanted_sorted = np.sort(wanted_keys)

    def mapping(radii):
        lower, upper = (cut_owners(side, radius) for side, radius in zip(sides, radii))
        placed = (lower >= 0) & (upper >= 0)
        found, tally = np.unique((cut_array[placed] * node_count + lower[placed]) * node_count + upper[placed],
                                 return_counts=True)
        slot = np.clip(np.searchsorted(wanted_sorted, found), 0, len(wanted_sorted) - 1)
        stray = wanted_sorted[slot] != found
        cuts = np.zeros(len(rows))
        hit = np.isin(wanted_keys, found)
        cuts[hit] = tally[np.searchsorted(found, wanted_keys[hit])]
        failed = np.zeros(len(via_list), bool)
        failed[cut_array[~placed]] = True
        failed[row_array[~hit]] = True
        failed[found[stray] // node_count // node_count] = True
        return cuts, failed

    radii = [side["spacing"] - 1 for side in sides]
    cuts, failed = mapping(radii)
    for index, side in enumerate(sides):
        if not failed.any():
            break
        bad_cut = failed[cut_array[side["cut"]]] & (side["distance"] < radii[index])
        for radius in np.unique(side["distance"][bad_cut])[::-1][:16]:
            trial = list(radii)
            trial[index] = int(radius)
            trial_cuts, trial_failed = mapping(trial)
            if trial_failed.sum() < failed.sum():
                radii, cuts, failed = trial, trial_cuts, trial_failed
    edge_cuts[rows] = cuts
    split_by_share |= failed
    radius_used[stack[position]] = radii

# arrays whose cuts do not map onto their resistors share their cuts equally
via_edges = np.flatnonzero(is_via)
via_rows = np.bincount(edge_array[via_edges], minlength=len(via_list))
shared = split_by_share[edge_array[via_edges]]
edge_cuts[via_edges[shared]] = (via_cuts / np.maximum(via_rows, 1))[edge_array[via_edges[shared]]]
edge_ohms[via_edges] = ohms_of_class[edge_class[via_edges]] / edge_cuts[via_edges]
if np.any(~np.isfinite(edge_ohms)) or np.any(edge_ohms <= 0):
    fail("a resistor has no positive resistance")
edge_volts = currents["amps"] * edge_ohms

# instance nodes
names = np.char.replace(voltages["instance"], b"\\", b"")
macro_names = {name.encode(): index for index, (name, *rest) in enumerate(macros)}
is_macro = np.isin(names, list(macro_names)) if macro_names else np.zeros(len(voltages), bool)
instance_node = np.full(len(voltages), -1)
instance_position = layer_positions(voltages["layer"], voltage_path)
instance_x = np.rint(voltages["x"] * SCALE).astype(np.int64)
instance_y = np.rint(voltages["y"] * SCALE).astype(np.int64)
rail_keys = (node_position << 50) | (node_y << 25) | node_x
rail_order = np.argsort(rail_keys)
rail_sorted = rail_keys[rail_order]
cells = np.flatnonzero(~is_macro)
wanted = (instance_position[cells] << 50) | (instance_y[cells] << 25) | instance_x[cells]
slot = np.searchsorted(rail_sorted, wanted)
best = np.full(len(cells), np.iinfo(np.int64).max)
for candidate in (slot - 1, slot):
    valid = (candidate >= 0) & (candidate < len(rail_sorted))
    candidate = np.clip(candidate, 0, len(rail_sorted) - 1)
    same_rail = valid & ((rail_sorted[candidate] >> 25) == (wanted >> 25))
    distance = np.where(same_rail, np.abs((rail_sorted[candidate] & ((1 << 25) - 1)) - instance_x[cells]), np.iinfo(np.int64).max)
    closer = distance < best
    best[closer] = distance[closer]
    instance_node[cells[closer]] = rail_order[candidate[closer]]
far = best > arguments.snap * SCALE
if np.any(far):
    first = cells[np.argmax(far)]
    fail(f"{np.sum(far)} instances have no rail node within {arguments.snap} um, the first "
         f"{voltages['instance'][first].decode()} at ({voltages['x'][first]}, {voltages['y'][first]}); "
         f"a hardened block needs its abstract in --lef")

# the solver feeds a block at one terminal node in the middle of each pin shape, not along the shape
link_from, link_to = [], []
macro_terminals = {}
for index in np.flatnonzero(is_macro):
    name = names[index].decode()
    macro_name, master, x, y, orient = macros[macro_names[names[index]]]
    macro = lef_macros[master]
    virtual = node_count + len(macro_terminals)
    instance_node[index] = virtual
    terminals = []
    for pin in net_pins:
        for layer, x1, y1, x2, y2 in macro["pins"].get(pin, []):
            corners = [place(point, macro["size"], (x, y), orient) for point in ((x1, y1), (x2, y2))]
            xs, ys = [c[0] * SCALE for c in corners], [c[1] * SCALE for c in corners]
            on_pin = np.flatnonzero((node_position == positions[layer]) & (node_x >= min(xs) - margin)
                                    & (node_x <= max(xs) + margin) & (node_y >= min(ys) - margin) & (node_y <= max(ys) + margin))
            if len(on_pin) == 0:
                fail(f"{name} has no grid node on a {layer} shape of its pin {pin}")
            offset = np.hypot(node_x[on_pin] - sum(xs) / 2, node_y[on_pin] - sum(ys) / 2)
            if offset.min() > arguments.snap * SCALE:
                fail(f"{name} has no grid node within {arguments.snap} um of the middle of a {layer} shape of its pin {pin}")
            terminals.append(int(on_pin[np.argmin(offset)]))
    if not terminals:
        fail(f"{name} has no {net} pin in {', '.join(lef_paths)}")
    macro_terminals[name] = terminals
    link_from.extend([virtual] * len(terminals))
    link_to.extend(terminals)
total_nodes = node_count + len(macro_terminals)

# nodes inside the feed boxes
is_source = np.zeros(total_nodes, bool)
for layer, x1, y1, x2, y2 in sources:
    if layer not in positions:
        fail(f"{script_path}: source layer {layer} is not in the resistance list")
    box = [round(value * to_grid) for value in (x1, y1, x2, y2)]
    is_source[:node_count] |= ((node_position == positions[layer]) & (node_x >= box[0]) & (node_x <= box[2])
                               & (node_y >= box[1]) & (node_y <= box[3]))
if not is_source.any():
    fail(f"no node of {current_path} lies inside a source box of {script_path}")

# shortest paths from the sources, weighted by the voltage across each resistor
link_count = len(link_from)
tail = np.concatenate([node0, node1, np.array(link_from, np.int64), np.array(link_to, np.int64)])
head = np.concatenate([node1, node0, np.array(link_to, np.int64), np.array(link_from, np.int64)])
edge = np.concatenate([np.arange(len(currents)), np.arange(len(currents)), np.full(2 * link_count, -1)])
weight = np.concatenate([edge_volts, edge_volts, np.zeros(2 * link_count)])
order = np.argsort(tail, kind="stable")
tail, head, edge, weight = tail[order], head[order], edge[order], weight[order]
start = np.searchsorted(tail, np.arange(total_nodes + 1)).tolist()
head_list, weight_list = head.tolist(), weight.tolist()
drop = [float("inf")] * total_nodes
heap = []
for node in np.flatnonzero(is_source).tolist():
    drop[node] = 0.0
    heap.append((0.0, node))
heapq.heapify(heap)
done = bytearray(total_nodes)
while heap:
    distance, node = heapq.heappop(heap)
    if done[node]:
        continue
    done[node] = 1
    for slot in range(start[node], start[node + 1]):
        other = head_list[slot]
        value = distance + weight_list[slot]
        if value < drop[other]:
            drop[other] = value
            heapq.heappush(heap, (value, other))
drop = np.array(drop)
if not np.all(np.isfinite(drop[instance_node])):
    fail(f"{np.sum(~np.isfinite(drop[instance_node]))} instance nodes are not reached from the sources")

# validation
if use == "POWER":
    file_drop = arguments.supply - voltages["volts"]
else:
    file_drop = voltages["volts"].copy()
rebuilt = drop[instance_node]
mismatch = rebuilt - file_drop
worst_index = int(np.argmax(file_drop))
worst_drop = file_drop[worst_index]
largest = int(np.argmax(np.abs(mismatch)))
median = float(np.median(np.abs(mismatch)))

# loss balance
loss = currents["amps"] ** 2 * edge_ohms
loss_by_class = np.bincount(edge_class, weights=loss, minlength=len(stack))
slack_volts = edge_volts - np.abs(drop[node0] - drop[node1])
slack_by_class = np.bincount(edge_class, weights=currents["amps"] * slack_volts, minlength=len(stack))
file_index = {name: index for index, name in enumerate(names.tolist())}
load_loss = 0.0
missing = []
for name, power in watts.items():
    index = file_index.get(name.encode())
    if index is None:
        missing.append(name)
        continue
    load_loss += power / arguments.supply * file_drop[index]
if missing:
    fail(f"{len(missing)} instances of the power list of {script_path} are not in {voltage_path}, the first {missing[0]}")
if load_loss <= 0:
    fail(f"the loads of {script_path} draw no power through {net}")
balance = loss.sum() / load_loss - 1
drop_passed = abs(mismatch[largest]) <= arguments.limit / 100 * worst_drop
loss_passed = abs(balance) <= arguments.limit / 100
passed = drop_passed and loss_passed


# regions from the placement of the hardened blocks
if not macros:
    fail("the layout holds no hardened block to derive the regions from")
macro_boxes = []
for name, master, x, y, orient in macros:
    width, height = lef_macros[master]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    macro_boxes.append((name, x, y, x + width, y + height))
macro_rows = sorted({(box[2], box[4]) for box in macro_boxes})
if len(macro_rows) != 2:
    fail(f"the hardened blocks stand in {len(macro_rows)} rows, not two")
centres = sorted({(box[1] + box[3]) / 2 for box in macro_boxes})
column_edges = [die[0] / units] + [(a + b) / 2 for a, b in zip(centres, centres[1:])] + [die[2] / units]
x_um, y_um = voltages["x"], voltages["y"]
column = np.clip(np.searchsorted(column_edges, x_um, "right") - 1, 0, len(column_edges) - 2)
region = np.empty(len(voltages), object)
lower, upper = macro_rows
region[y_um < lower[0]] = "south"
region[y_um > upper[1]] = "north"
band = {"spine": (y_um >= lower[1]) & (y_um <= upper[0]),
        "lower channel": (y_um >= lower[0]) & (y_um < lower[1]),
        "upper channel": (y_um > upper[0]) & (y_um <= upper[1])}
for label, chosen in band.items():
    for index in range(len(column_edges) - 1):
        region[chosen & (column == index)] = f"{label} {index}"
for name, x1, y1, x2, y2 in macro_boxes:
    region[(x_um >= x1) & (x_um <= x2) & (y_um >= y1) & (y_um <= y2)] = name


# report
def table(headings, rows, align):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(heading)] + [len(row[index]) for row in cells]) for index, heading in enumerate(headings)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip(), rule]
    for row in cells:
        lines.append("  ".join(value.rjust(width) if side == "r" else value.ljust(width)
                               for value, width, side in zip(row, widths, align)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def millivolts(value):
    return f"{value * 1000:.2f}"


def percent(value, whole):
    return f"{100 * value / whole:.1f}"


out = []
out.append(heading(f"Static drop of {net}", "="))
out.append(f"Run {ir} with {len(voltages)} instance terminals, supply {arguments.supply:g} V. "
           f"The worst drop is {millivolts(worst_drop)} mV ({100 * worst_drop / arguments.supply:.2f} % of the supply) "
           f"at {voltages['instance'][worst_index].decode()}.")

out.append(heading("Worst instances", "-"))
rows = []
for rank, index in enumerate(np.argsort(-file_drop, kind="stable")[:arguments.top], 1):
    name = voltages["instance"][index].decode()
    cell = "tile" if is_macro[index] else masters.get(names[index].decode(), "?")
    if cell == "?":
        fail(f"{name} of {voltage_path} is not a component of {arguments.def_file}")
    rows.append((rank, name, cell, f"{x_um[index]:.3f}", f"{y_um[index]:.3f}", region[index],
                 millivolts(file_drop[index]), f"{100 * file_drop[index] / arguments.supply:.2f}"))
out.append(table(["Rank", "Instance", "Cell", "X (um)", "Y (um)", "Region", "Drop (mV)", "Supply (%)"], rows,
                 "rllrrlrr"))

out.append(heading("Drop by region", "-"))
out.append(f"A hardened block is one instance of the top, so its worst and mean drop are the same. The spine "
           f"between the rows of blocks is split into their {len(column_edges) - 1} columns.")
block_names = {box[0] for box in macro_boxes}
labels = sorted(set(region.tolist()), key=lambda label: (
    0 if label in block_names else 1 if label.startswith("spine") else 2 if "channel" in label else 3,
    int(re.sub(r"\D", "", label) or 0), label))
rows = []
for label in labels:
    chosen = region == label
    values = file_drop[chosen]
    rows.append((label, int(chosen.sum()), millivolts(values.max()), millivolts(values.mean()),
                 f"{100 * values.max() / arguments.supply:.2f}"))
out.append(table(["Region", "Instances", "Worst (mV)", "Mean (mV)", "Worst (%)"], rows, "lrrrr"))

out.append(heading("Drop by layer", "-"))
out.append(heading("Model", "~"))
out.append(f"Node voltages are rebuilt from the {len(currents)} resistor currents. A wire resistor takes the sheet "
           f"resistance times its length over the side of its shape across it. The solver makes one resistor of "
           f"every via cut and then merges nodes on each layer within a radius, so a resistor holds the cuts whose "
           f"nodes merged into its two ends. The radii below are the largest that the kept nodes allow, lowered "
           f"where that maps more arrays, and an array that does not map shares its cuts equally among its "
           f"resistors. The drop at a node is the shortest path from the {int(is_source.sum())} nodes inside the "
           f"feed boxes, with the voltage across each resistor as its length. As in the solver, a hardened block "
           f"is fed at the middle of each pin shape.")


def radius_text(value):
    return "-" if value >= SCALE // 2 else f"{value / SCALE:.4f}"


rows = []
for position in np.unique(edge_class[via_edges]).tolist():
    chosen = via_edges[edge_class[via_edges] == position]
    arrays = np.unique(edge_array[chosen])
    below, above = radius_used[stack[position]]
    rows.append((stack[position], len(arrays), int(via_cuts[arrays].sum()), len(chosen),
                 len(arrays) - int(split_by_share[arrays].sum()), radius_text(below), radius_text(above),
                 f"{ohms_of_class[position]:g}"))
out.append(table(["Cut layer", "Arrays", "Cuts", "Resistors", "Mapped", "Radius below (um)", "Radius above (um)",
                  "Cut (ohm)"], rows, "lrrrrrrr"))
out.append(heading("Check against the voltage file", "~"))
where = voltages["instance"][largest].decode()
rows = [("largest", millivolts(abs(mismatch[largest])), percent(abs(mismatch[largest]), worst_drop), where),
        ("median", millivolts(median), percent(median, worst_drop), "")]
if np.any(is_macro):
    block = np.flatnonzero(is_macro)[np.argmax(np.abs(mismatch[is_macro]))]
    rows.append(("largest of the blocks", millivolts(abs(mismatch[block])), percent(abs(mismatch[block]), worst_drop),
                 voltages["instance"][block].decode()))
out.append(table(["Mismatch", "mV", "Worst drop (%)", "At"], rows, "lrrl"))
if overrides:
    replaced = ", ".join(f"{layer} {value:g} um" for layer, value in overrides.items())
    out.append(f"For this run the width is replaced in {override_count} wire resistors ({replaced}).")
out.append(f"The loss in the grid is {loss.sum() * 1000:.3f} mW and the load currents times their drops give "
           f"{load_loss * 1000:.3f} mW, {100 * balance:+.2f} % apart.")
if passed:
    out.append(f"The rebuilt drop matches the voltage file within {arguments.limit:g} % of the worst drop, and the "
               f"loss within {arguments.limit:g} %.")
if not drop_passed:
    out.append(f"FAILED: the rebuilt drop differs from the voltage file by {millivolts(abs(mismatch[largest]))} mV "
               f"at {where}, more than {arguments.limit:g} % of the worst drop, so the split below does not hold.")
if not loss_passed:
    out.append(f"FAILED: the loss in the grid is {100 * balance:+.1f} % off the load currents times their drops, "
               f"more than {arguments.limit:g} %, so the resistances and the split below do not hold.")


# of the resistors that keep to the shortest drop within the slack the path follows the one with the most
# current, because side branches through the rails often tie with the main flow
slack = arguments.slack / 1000
drop_list = drop.tolist()
slot_amps = np.where(edge >= 0, currents["amps"][np.maximum(edge, 0)], 0.0).tolist()
edge_list = edge.tolist()


def path_split(index):
    node = int(instance_node[index])
    visited = {node}
    split = {}
    while not is_source[node]:
        best = None
        for slot in range(start[node], start[node + 1]):
            other = head_list[slot]
            if other in visited or drop_list[other] > drop_list[node]:
                continue
            if drop_list[other] + weight_list[slot] - drop_list[node] > slack:
                continue
            rank = (slot_amps[slot], -drop_list[other])
            if best is None or rank > best[0]:
                best = (rank, slot, other)
        if best is None:
            fail(f"the path of {voltages['instance'][index].decode()} ends at a node with no way down")
        rank, slot, other = best
        if edge_list[slot] >= 0:
            label = stack[int(edge_class[edge_list[slot]])]
            split[label] = split.get(label, 0.0) + weight_list[slot]
        visited.add(other)
        node = other
    return split


followed = [worst_index]
if np.any(~is_macro):
    cells_first = np.flatnonzero(~is_macro)[np.argmax(file_drop[~is_macro])]
    blocks_first = np.flatnonzero(is_macro)[np.argmax(file_drop[is_macro])] if np.any(is_macro) else worst_index
    followed = sorted({worst_index, int(cells_first), int(blocks_first)}, key=lambda index: -file_drop[index])
splits = [path_split(index) for index in followed]
labels = sorted(set().union(*splits), key=lambda label: -positions[label])
out.append(heading("Paths to the feeds", "~"))
whose = "the worst block and the worst cell" if len(followed) > 1 else "the worst instance"
out.append(f"Drop along the paths of {whose} to their feeds, from the top layer down. A path follows the largest "
           f"current among the resistors that keep within {arguments.slack:g} mV of the shortest drop, and its "
           f"share is of the drop in the voltage file.")
rows = []
for label in labels + ["total"]:
    row = [label]
    for index, split in zip(followed, splits):
        value = sum(split.values()) if label == "total" else split.get(label, 0.0)
        row += [millivolts(value), percent(value, file_drop[index])]
    rows.append(row)
rows.append(["voltage file"] + sum([[millivolts(file_drop[index]), "100.0"] for index in followed], []))
headings = ["Layer"]
for index in followed:
    name = voltages["instance"][index].decode()
    headings += [f"{name} (mV)", "Share (%)"]
out.append(table(headings, rows, "l" + "rr" * len(followed)))

out.append(heading("Loss by layer", "~"))
out.append(f"Loss in the grid by layer. Slack is the share of a layer's loss that its resistors carry beyond "
           f"the drop between their ends, and it is near zero where the model of the layer holds.")
rows = [(stack[position], f"{loss_by_class[position] * 1000:.4f}", percent(loss_by_class[position], loss.sum()),
         percent(slack_by_class[position], loss_by_class[position]))
        for position in sorted(np.flatnonzero(np.bincount(edge_class, minlength=len(stack))), key=lambda p: -p)]
rows.append(("total", f"{loss.sum() * 1000:.4f}", "100.0", percent(slack_by_class.sum(), loss.sum())))
out.append(table(["Layer", "Loss (mW)", "Share (%)", "Slack (%)"], rows, "lrrr"))

out.append(heading("Files read", "-"))
rows = [(script_path, len(ohms), "resistance entries"), (script_path, len(sources), "feed boxes"),
        (script_path, len(watts), "instance powers"),
        (voltage_path, len(voltages), "instance terminals"), (current_path, len(currents), "resistors"),
        (arguments.def_file, len(masters), "components"),
        (arguments.def_file, sum(len(wire) == 5 for wire in wires), f"{net} wires and pins"),
        (arguments.def_file, len(via_list), f"{net} vias")]
for path in lef_paths:
    rows.append((path, sum(macro["path"] == path for macro in lef_macros.values()), "macros"))
out.append(table(["File", "Rows", "Content"], rows, "lrl"))
out.append(f"Run time {time.time() - started:.0f} s.")

print("\n\n".join(out))
if not passed:
    sys.exit(1)
