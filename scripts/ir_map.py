import csv
import math
import re
import sys

import pya

# inputs: net (VDD or VSS), voltage (sign-off's NET.voltage.csv), current (NET.current.csv),
# def_file (the level's routed DEF), lef_files (the partitions' abstracts), supply (volts),
# output (PNG), zoom (pixels per um). Pins are binned per um, so that rows and gaps between
# cells leave no holes in the map.
supply = float(supply)
zoom = int(zoom)
ground = net == "VSS"


def fail(message):
    print("FAIL ir map: " + message)
    sys.exit(1)


# die and partition outlines from the routed DEF and the abstracts
sizes = {}
for path in lef_files.split():
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

units = None
die = None
outlines = []
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
        die = (numbers[2], numbers[3])
    else:
        match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match and match.group(2) in sizes:
            width, height = sizes[match.group(2)]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x = float(match.group(3)) / units
            y = float(match.group(4)) / units
            outlines.append((match.group(1), x, y, x + width, y + height))
if die is None:
    fail(def_file + " has no DIEAREA")

# drop at every cell pin
points = []
with open(voltage) as source:
    for row in csv.DictReader(source):
        try:
            x = float(row["X location"])
            y = float(row["Y location"])
            level = float(row["Voltage"])
        except (KeyError, ValueError):
            fail("unreadable line in " + voltage + ": " + str(row))
        points.append((x, y, level if ground else supply - level, row["Instance"]))
if not points:
    fail(voltage + " holds no pin")
worst = max(points, key=lambda point: point[2])


def region(x, y):
    for name, left, bottom, right, top in outlines:
        if left <= x <= right and bottom <= y <= top:
            return name
    return "own cells"


# each layer's segments and vias, with the largest current and the current times length
layers = {}
with open(current) as source:
    for row in csv.reader(source):
        if row[0].startswith("Node0"):
            continue
        try:
            layer0, x0, y0, layer1, x1, y1, amperes = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), abs(float(row[6]))
        except (IndexError, ValueError):
            fail("unreadable line in " + current + ": " + ",".join(row))
        name = layer0 if layer0 == layer1 else layer0 + "-" + layer1
        entry = layers.setdefault(name, [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] = max(entry[1], amperes)
        entry[2] += amperes * (abs(x1 - x0) + abs(y1 - y0))

# picture: each pixel takes the largest drop of the pins in it, blue (none) to red (worst)
width = int(math.ceil(die[0]))
height = int(math.ceil(die[1]))
pixels = {}
for x, y, drop, name in points:
    column = min(width - 1, int(x))
    row = min(height - 1, int(die[1] - y))
    if drop > pixels.get((column, row), -1.0):
        pixels[(column, row)] = drop

image = pya.QImage(width, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor(24, 24, 24).rgb)
top_drop = worst[2]
for (column, row), drop in pixels.items():
    share = drop / top_drop if top_drop > 0 else 0.0
    red = int(255 * min(1.0, 2 * share))
    blue = int(255 * min(1.0, 2 * (1 - share)))
    green = int(255 * (1 - abs(2 * share - 1)))
    image.setPixel(column, row, pya.QColor(red, green, blue).rgb)
image = image.scaled(width * zoom, height * zoom)
scale = zoom
width *= zoom
height *= zoom
white = pya.QColor(255, 255, 255).rgb
for name, left, bottom, right, top in outlines:
    for column in range(int(left * scale), min(width, int(right * scale) + 1)):
        for y in (bottom, top):
            row = min(height - 1, max(0, int((die[1] - y) * scale)))
            image.setPixel(column, row, white)
    for row in range(max(0, int((die[1] - top) * scale)), min(height, int((die[1] - bottom) * scale) + 1)):
        for x in (left, right):
            image.setPixel(min(width - 1, int(x * scale)), row, white)
# a partition's own load points are drawn large, since each is a single pin
partitions = {outline[0] for outline in outlines}
for x, y, drop, name in points:
    if name in partitions:
        share = drop / top_drop if top_drop > 0 else 0.0
        colour = pya.QColor(int(255 * min(1.0, 2 * share)), int(255 * (1 - abs(2 * share - 1))),
                            int(255 * min(1.0, 2 * (1 - share)))).rgb
        for column in range(int(x * scale) - 2 * zoom, int(x * scale) + 2 * zoom + 1):
            for row in range(int((die[1] - y) * scale) - 2 * zoom, int((die[1] - y) * scale) + 2 * zoom + 1):
                if 0 <= column < width and 0 <= row < height:
                    image.setPixel(column, row, colour)
if not image.save(output):
    fail("could not write " + output)

print("%s worst drop %.2f mV (%.2f%% of %.2f V) at %s, (%.1f, %.1f) um, in %s"
      % (net, 1000 * top_drop, 100 * top_drop / supply, supply, worst[3], worst[0], worst[1],
         region(worst[0], worst[1])))
for name, left, bottom, right, top in outlines:
    inside = [drop for x, y, drop, _ in points if left <= x <= right and bottom <= y <= top]
    if inside:
        print("%-10s largest drop %.2f mV over %d pins" % (name, 1000 * max(inside), len(inside)))
outside = [drop for x, y, drop, _ in points if region(x, y) == "own cells"]
if outside:
    print("%-10s largest drop %.2f mV over %d pins" % ("own cells", 1000 * max(outside), len(outside)))
print("%-8s %9s %12s %14s" % ("layer", "segments", "largest mA", "sum mA x um"))
for name in sorted(layers, key=lambda name: (len(name), name)):
    count, largest, carried = layers[name]
    print("%-8s %9d %12.3f %14.1f" % (name, count, 1000 * largest, 1000 * carried))
print("PASS ir map: " + output)
