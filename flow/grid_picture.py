import argparse
import struct
import sys
import zlib

import numpy

parser = argparse.ArgumentParser(description="Draw the top's M8 and M9 supply straps by net.")
parser.add_argument("--def", dest="def_file", default="build/mlsd/final.def")
parser.add_argument("--output", required=True)
parser.add_argument("--scale", type=float, default=0.25, help="um per pixel")
parser.add_argument("--layers", nargs="+", default=["M8", "M9"], choices=["M8", "M9"])
parser.add_argument("--area", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"), help="window in um, the whole die if left out")
arguments = parser.parse_args()

# M9 drawn over M8, power red and ground blue, so that each crossing shows both
colours = {
    ("VDD", "M8"): (250, 170, 160),
    ("VSS", "M8"): (160, 190, 250),
    ("VDD", "M9"): (200, 30, 20),
    ("VSS", "M9"): (20, 60, 200),
}


def fail(message):
    sys.exit(f"grid_picture: {message}")


def read_def(path):
    units = die = None
    shapes = []
    net = None
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(token) for token in line.replace("(", " ").replace(")", " ").split()[1:-1]]
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                words = line.split()
                if len(words) >= 2 and words[0] == "-":
                    net = words[1]
                    continue
                for start in range(len(words)):
                    if words[start] in ("ROUTED", "NEW") and start + 1 < len(words) and words[start + 1] in ("M8", "M9"):
                        layer, width = words[start + 1], int(words[start + 2])
                        points = [index for index, word in enumerate(words) if word == "("]
                        if width == 0 or len(points) != 2:
                            continue
                        x1, y1 = words[points[0] + 1], words[points[0] + 2]
                        x2, y2 = words[points[1] + 1], words[points[1] + 2]
                        x1, y1 = int(x1), int(y1)
                        x2 = x1 if x2 == "*" else int(x2)
                        y2 = y1 if y2 == "*" else int(y2)
                        half = width // 2
                        if x1 == x2:
                            box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                        elif y1 == y2:
                            box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                        else:
                            fail(f"diagonal wire on {layer} of {net}")
                        shapes.append((net, layer, box))
    if units is None or die is None:
        fail(f"{path} has no units or die area")
    if not shapes:
        fail(f"{path} has no M8 or M9 supply wires")
    return units, die, shapes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


units, die, shapes = read_def(arguments.def_file)
if arguments.area:
    window = [round(value * units) for value in arguments.area]
else:
    window = die
step = arguments.scale * units
width = int((window[2] - window[0]) / step) + 1
height = int((window[3] - window[1]) / step) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
drawn = 0
for layer in [layer for layer in ("M8", "M9") if layer in arguments.layers]:
    for net, shape_layer, (x1, y1, x2, y2) in shapes:
        if shape_layer != layer or (net, layer) not in colours:
            continue
        left = max(0, int((x1 - window[0]) / step))
        right = min(width, int((x2 - window[0]) / step) + 1)
        bottom = max(0, int((y1 - window[1]) / step))
        top = min(height, int((y2 - window[1]) / step) + 1)
        if left >= right or bottom >= top:
            continue
        image[height - top:height - bottom, left:right] = colours[(net, layer)]
        drawn += 1
write_png(arguments.output, image)
print(f"{arguments.output}: {width} x {height} pixels, {drawn} of {len(shapes)} shapes in the window")
