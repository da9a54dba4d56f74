# ============================================================================
# bumps.py
# Bump feed points on the M9 straps for sign-off
# ============================================================================

import os
import sys

from openroad import Design, Tech

pitch = float(os.environ["BUMP_PITCH"])
size = float(os.environ["BUMP_SIZE"])

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
scale = block.getDbUnitsPerMicron()

width = block.getDieArea().xMax() / scale
height = block.getDieArea().yMax() / scale
notch_x = float(os.environ["DIE_WIDTH"]) - float(os.environ["NOTCH_WIDTH"])
notch_y = float(os.environ["DIE_HEIGHT"]) - float(os.environ["NOTCH_HEIGHT"])


def inside_die(x1, y1, x2, y2):
    clear_of_notch = x2 <= notch_x or y2 <= notch_y
    return x1 >= 0 and y1 >= 0 and x2 <= width and y2 <= height and clear_of_notch


def straps(net_name):
    found = []
    for wire in block.findNet(net_name).getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9":
                found.append([value / scale for value in (box.xMin(), box.yMin(),
                                                          box.xMax(), box.yMax())])
    return found


# VDD pads sit on the crosses of the VDD straps, half a pitch from the origin,
# and VSS pads on the VSS crosses, a whole pitch from it.
half = size / 2
lines = ["[power]"]
for net, first in (("VDD", pitch / 2), ("VSS", pitch)):
    lines.append(f"sources.{net} = [")
    net_straps = straps(net)
    pads = 0
    centre_x = first
    while centre_x + half <= width:
        centre_y = first
        while centre_y + half <= height:
            pad = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)
            points = []
            if inside_die(*pad):
                for x1, y1, x2, y2 in net_straps:
                    if x1 < pad[2] and x2 > pad[0] and y1 < pad[3] and y2 > pad[1]:
                        x = round((x1 + x2) / 2, 3)
                        for y in (centre_y - half / 2, centre_y, centre_y + half / 2):
                            if y1 <= y <= y2:
                                points.append(f'["M9", {x:.3f}, {y:.3f}]')
            if points:
                lines.append("  " + ", ".join(points) + ",")
                pads += 1
            centre_y += pitch
        centre_x += pitch
    lines.append("]")
    print(f"{net}: {pads} pads", file=sys.stderr)
with open(sys.argv[2], "w") as table:
    table.write("\n".join(lines) + "\n")
