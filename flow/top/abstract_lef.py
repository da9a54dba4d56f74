# ============================================================================
# abstract_lef.py
# Top abstract for the chip: the L outline and the bump-layer supply pins
# ============================================================================

# write_abstract_lef covers the whole die rectangle on every layer and
# lists every supply shape and via of the grid as pin geometry. The chip
# owns the notch on every layer, and it joins the supplies only at the
# bump layers. This keeps the obstructions to the L and the supply pins to
# M8 and M9.

import argparse
import sys

SUPPLY_LAYERS = {"M8", "M9"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw_lef")
    parser.add_argument("out_lef")
    parser.add_argument("--notch-width", type=float, required=True)
    parser.add_argument("--notch-height", type=float, required=True)
    args = parser.parse_args()

    with open(args.raw_lef) as handle:
        lines = handle.read().splitlines()

    size = None
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
    if size is None:
        sys.exit("abstract_lef.py: no SIZE in the raw abstract")
    width, height = size
    notch_x = width - args.notch_width
    notch_y = height - args.notch_height
    whole = [0.0, 0.0, width, height]

    out = []
    pin = None
    layer = None
    in_obs = False
    carved = 0
    kept_supply = 0
    for line in lines:
        words = line.split()
        key = words[0] if words else ""
        if key == "PIN":
            pin = words[1]
        elif key == "OBS":
            in_obs = True
        elif key == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif key == "END" and len(words) == 1 and in_obs:
            in_obs = False
        if key == "LAYER":
            layer = words[1]

        supply = pin in ("VDD", "VSS")
        if supply and key == "VIA":
            continue
        if supply and key in ("LAYER", "RECT", "POLYGON") and layer not in SUPPLY_LAYERS:
            continue
        if supply and key == "RECT":
            kept_supply += 1
        if in_obs and key == "RECT" and [float(w) for w in words[1:5]] == whole:
            indent = line[:len(line) - len(line.lstrip())]
            out.append(f"{indent}RECT  0 0 {width:g} {notch_y:g} ;")
            out.append(f"{indent}RECT  0 {notch_y:g} {notch_x:g} {height:g} ;")
            carved += 1
            continue
        out.append(line)

    if carved == 0:
        sys.exit("abstract_lef.py: no whole-die obstruction to carve the notch from")
    if kept_supply == 0:
        sys.exit("abstract_lef.py: no supply shape on M8 or M9")
    with open(args.out_lef, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"abstract_lef.py: {carved} layers carved to the L, {kept_supply} supply shapes on M8 and M9")


if __name__ == "__main__":
    main()
