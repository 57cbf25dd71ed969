#!/usr/bin/env python3
# Spare pin access on a routed DEF

# A spare's pin can be reached only where a Via1 landing on Metal2 clears every other net's Metal2 wire
# and via pads by the spacing rule. Each pin is tried at every Metal2 track that crosses its Metal1
# shapes, every 0.14 um along it, and the count of free landings is printed with the nets that block
# the rest. The spare's own tie nets are left out, since a metal-only change reroutes them.

import collections
import os
import re
import sys

TRACK_X = 480
TRACK_Y = 420
STEP_Y = 140
INSET = 60
PAD_X = 100
PAD_Y = 150
SPACING = 210
BUCKET = 2000


# Metal1 shapes of every cell pin, in database units
def read_pins(path):
    text = open(path).read()
    cells = {}
    for macro in re.finditer(r"MACRO (\w+)\s(.*?)\nEND \1\b", text, re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
        pins = {}
        for pin in re.finditer(r"PIN (\w+)\s(.*?)END \1\b", macro.group(2), re.S):
            rects = []
            for layer in re.finditer(r"LAYER (\w+) ;(.*?)(?=LAYER|END)", pin.group(2), re.S):
                if layer.group(1) != "Metal1":
                    continue
                for rect in re.finditer(r"RECT ([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ([\d.\-]+)", layer.group(2)):
                    rects.append(tuple(round(float(value) * 1000) for value in rect.groups()))
            pins[pin.group(1)] = rects
        width, height = (round(float(value) * 1000) for value in size.groups())
        cells[macro.group(1)] = (width, height, pins)
    return cells


# Place a cell's rectangle by the instance's origin and orientation
def place(cell, x, y, orientation, rect):
    width, height, _ = cell
    x1, y1, x2, y2 = rect
    if orientation == "N":
        return (x + x1, y + y1, x + x2, y + y2)
    if orientation == "FS":
        return (x + x1, y + height - y2, x + x2, y + height - y1)
    if orientation == "S":
        return (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    if orientation == "FN":
        return (x + width - x2, y + y1, x + width - x1, y + y2)
    sys.exit(f"spare_access: orientation {orientation} is not handled")


def section(text, name):
    start = text.index(f"\n{name} ")
    return text[start:text.index(f"END {name}", start)]


# Metal2 wires, patches and via pads of every signal net, in buckets
def read_metal2(text):
    buckets = collections.defaultdict(list)

    def add(net, box):
        for bucket_x in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for bucket_y in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                buckets[(bucket_x, bucket_y)].append((net, box))

    net = None
    for line in section(text, "NETS").split("\n"):
        line = line.strip()
        start = re.match(r"- (\S+)", line)
        if start:
            net = start.group(1)
            continue
        segment = re.match(r"(?:\+ ROUTED|NEW) (\w+) (.*)", line)
        if not segment:
            continue
        layer, rest = segment.groups()
        points = []
        x = y = None
        for text_x, text_y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest):
            x = x if text_x == "*" else int(text_x)
            y = y if text_y == "*" else int(text_y)
            points.append((x, y))
        if not points:
            continue
        rect = re.search(r"RECT \( (\S+) (\S+) (\S+) (\S+) \)", rest)
        via = re.search(r"(Via\d)_\w+", rest)
        if layer == "Metal2" and rect:
            x, y = points[0]
            dx1, dy1, dx2, dy2 = map(int, rect.groups())
            add(net, (x + dx1, y + dy1, x + dx2, y + dy2))
        elif layer == "Metal2" and len(points) == 2:
            (x1, y1), (x2, y2) = points
            add(net, (min(x1, x2) - 100, min(y1, y2) - 100, max(x1, x2) + 100, max(y1, y2) + 100))
        if via and via.group(1) in ("Via1", "Via2"):
            x, y = points[0]
            add(net, (x - PAD_Y, y - PAD_Y, x + PAD_Y, y + PAD_Y))
    return buckets


# The first other net within spacing of a via landing, or None
def blocker(buckets, x, y, own):
    area = (x - PAD_X - SPACING, y - PAD_Y - SPACING, x + PAD_X + SPACING, y + PAD_Y + SPACING)
    for bucket_x in range(area[0] // BUCKET, area[2] // BUCKET + 1):
        for bucket_y in range(area[1] // BUCKET, area[3] // BUCKET + 1):
            for net, box in buckets.get((bucket_x, bucket_y), []):
                if net not in own and box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]:
                    return net
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: spare_access.py ROUTED.def")
    cells = read_pins(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"))
    text = open(sys.argv[1]).read()
    spares = re.findall(r"- (spare_\d+_\w+) (\S+) \+ (?:PLACED|FIXED|LOCKED|FIRM) \( (\d+) (\d+) \) (\w+)",
                        section(text, "COMPONENTS"))
    if not spares:
        sys.exit(f"spare_access: no spare cell in {sys.argv[1]}")
    buckets = read_metal2(text)
    print(f"spare_access: {len(spares)} spare cells, Metal2 of the nets in {len(buckets)} buckets", file=sys.stderr)

    # Try every pin of every spare gate and flip-flop
    for name, master, x, y, orientation in spares:
        if "_tie_" in name:
            continue
        cluster = name.split("_")[1]
        own = {f"spare_{cluster}_tie_high_net"} | {f"spare_{cluster}_tie_low_{index}_net" for index in range(3)}
        cell = cells[master]
        for pin, rects in sorted(cell[2].items()):
            if pin in ("VDD", "VSS"):
                continue
            free = 0
            tried = 0
            blockers = set()
            for rect in rects:
                x1, y1, x2, y2 = place(cell, int(x), int(y), orientation, rect)
                for track_x in range(((x1 + INSET) // TRACK_X + 1) * TRACK_X, x2 - INSET + 1, TRACK_X):
                    for point_y in range(((y1 + INSET) // TRACK_Y) * TRACK_Y, y2 - INSET + 1, STEP_Y):
                        if point_y < y1 + INSET:
                            continue
                        tried += 1
                        net = blocker(buckets, track_x, point_y, own)
                        if net is None:
                            free += 1
                        else:
                            blockers.add(net)
            print(name, pin, free, tried, " ".join(sorted(blockers)[:3]))


main()
