# ============================================================================
# abstract_lef.py
# Slice abstract obstructions over the whole outline
# ============================================================================

import argparse
import re
import sys

# The abstract's obstructions stop at the core, 1.08 um inside the outline,
# and the top's router entered that strip beside a slice supply strap. Each
# layer that the slice routes on is obstructed over the whole outline.
LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6")

parser = argparse.ArgumentParser()
parser.add_argument("raw_lef")
parser.add_argument("lef")
args = parser.parse_args()

text = open(args.raw_lef).read()

size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.MULTILINE | re.DOTALL)
if not size or not obstruction:
    sys.exit(f"abstract_lef: {args.raw_lef} has no {'SIZE' if not size else 'OBS'} section")
width, height = size.groups()

# Layer blocks of the OBS section
blocks = re.findall(r"(LAYER\s+(\S+)\s*;\s*)((?:RECT[^;]*;\s*)+)", obstruction.group(1))
found = {layer for _, layer, _ in blocks}
missing = [layer for layer in LAYERS if layer not in found]
if missing:
    sys.exit(f"abstract_lef: no obstruction on {', '.join(missing)} in {args.raw_lef}")

lines = []
for header, layer, rects in blocks:
    lines.append(f"    LAYER {layer} ;")
    if layer in LAYERS:
        lines.append(f"     RECT  0 0 {width} {height} ;")
    else:
        lines.extend(f"     {rect.strip()}" for rect in re.findall(r"RECT[^;]*;", rects))

section = "  OBS\n" + "\n".join(lines) + "\n  END\n"
start, end = obstruction.span()
with open(args.lef, "w") as lef:
    lef.write(text[:start] + section + text[end:].lstrip("\n"))
print(f"abstract_lef: {len(LAYERS)} layers obstructed over {width} x {height} um")
