"""A 10 um square on TopMetal2 added to the GDS, which the LEF check must report.

usage: handoff_top_metal2.py GDS LAYER_MAP PLANTED_GDS
"""

import sys

import klayout.db as kdb

source, layer_map, target = sys.argv[1:4]
number = None
for line in open(layer_map):
    fields = line.split()
    if len(fields) == 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
        number, datatype = int(fields[2]), int(fields[3])
if number is None:
    sys.exit(f"handoff_top_metal2: no TopMetal2 in {layer_map}")

layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()
box = kdb.Box(1000000, 600000, 1010000, 610000)
top.shapes(layout.layer(number, datatype)).insert(box)
layout.write(target)
print(f"handoff_top_metal2: {box} on {number}/{datatype} in {top.name}")
