#!/usr/bin/env python3
"""Writes a routed DEF that breaks each manufacturability rule once.

The longest M6 or M7 wire of the trunk net moves to M4, a scan flop is moved onto
its western neighbour, a wide M6 supply wire covers a group of four tracks, an M6
supply wire one wide runs on the track next to a reserved one (at the spacing
table's distance, inside the end-of-line window) and an M7 supply wire lies 20 nm
off its track.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# CLOCK LAYERS
start = re.search(r"\n\s*- clock_htree_0_clock ", text).start()
end = text.index(";\n", start)
net = text[start:end]
# The longest M6 or M7 wire moves, so that it lies far from every pin, where the check exempts
# the via stacks.
def length(wire):
    x1, y1, x2, y2 = wire.group(3, 4, 5, 6)
    return abs(int(x1 if x2 == "*" else x2) - int(x1)) + abs(int(y1 if y2 == "*" else y2) - int(y1))
wires = list(re.finditer(r"(ROUTED|NEW) (M[67]) (?:\S+ )?\( (\d+) (\d+) [^)]*\) \( (\S+) (\S+)", net))
assert wires, "trunk net has no M6 or M7 wire"
longest = max(wires, key=length)
moved = net[:longest.start(2)] + "M4" + net[longest.end(2):]
text = text[:start] + moved + text[end:]

# PADDING
# A scan flop moves onto the nearest ordinary cell to its west in the same row.
flops = list(re.finditer(r"\n\s*- \S+ SDFH\S+ \+ PLACED \( (\d+) (\d+) \) \S+ ;", text))
flop = flops[len(flops) // 2]
x, y = int(flop.group(1)), flop.group(2)
west = [int(cell.group(2)) for cell in re.finditer(r"\n\s*- \S+ (\S+) \+ PLACED \( (\d+) " + y + r" \)", text)
        if not re.match(r"(FILLER|TAPCELL|DECAP)", cell.group(1)) and int(cell.group(2)) < x]
assert west, "no cell to the west of the chosen flop"
text = text[:flop.start(1)] + str(max(west) + 54) + text[flop.end(1):]

# RESERVED TRACKS
track = re.search(r"TRACKS Y (\d+) DO \d+ STEP (\d+) LAYER M6 ;", text)
first, step = int(track.group(1)), int(track.group(2))
y = first + 40 * 4 * step + 3 * step // 2
die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()
stripe = "\n  NEW M6 %d + SHAPE STRIPE ( %s %d ) ( %s %d )" % (4 * step, die[0], y, die[2], y)

# The reserved tracks are the routing obstructions one wire wide, and the middle one on each
# layer is used. The M6 wire runs 2 um along the track above it, and the M7 wire lies 20 nm east
# of the track two to the east, far enough from both reserved tracks to be only off the grid.
wire = 32 * dbu // 1000
blockages = text[text.index("\nBLOCKAGES"):text.index("\nEND BLOCKAGES")]
reserved = {}
for layer, x1, y1, x2, y2 in re.findall(r"LAYER (M6|M7) RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", blockages):
    across = (int(y1), int(y2)) if layer == "M6" else (int(x1), int(x2))
    if across[1] - across[0] == wire:
        reserved.setdefault(layer, []).append(sum(across) // 2)
assert "M6" in reserved and "M7" in reserved, "no reserved tracks among the blockages"
m6_y = sorted(reserved["M6"])[len(reserved["M6"]) // 2] + step
middle_x = (int(die[0]) + int(die[2])) // 2
stripe += "\n  NEW M6 %d + SHAPE STRIPE ( %d %d ) ( %d %d )" % (wire, middle_x - dbu, m6_y, middle_x + dbu, m6_y)
m7_step = int(re.search(r"TRACKS X \d+ DO \d+ STEP (\d+) LAYER M7 ;", text).group(1))
m7_x = sorted(reserved["M7"])[len(reserved["M7"]) // 2] + 2 * m7_step + 20 * dbu // 1000
middle_y = (int(die[1]) + int(die[3])) // 2
stripe += "\n  NEW M7 %d + SHAPE STRIPE ( %d %d ) ( %d %d )" % (wire, m7_x, middle_y - dbu, m7_x, middle_y + dbu)

start = re.compile(r"\n\s*- VSS ").search(text, text.index("\nSPECIALNETS")).start()
end = text.index(";\n", start)
text = text[:end] + stripe + text[end:]

open(target, "w").write(text)
