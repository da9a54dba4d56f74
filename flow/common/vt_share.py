# ============================================================================
# vt_share.py
# Cell count and threshold-voltage mix of a netlist
# ============================================================================

import collections
import fnmatch
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: vt_share.py NETLIST")
    share_max = float(os.environ["SLVT_SHARE_MAX"])
    slvt = os.environ["SLVT_PATTERN"]
    macros = os.environ.get("SRAM_MASTER", "").split()

    masters = collections.Counter()
    with open(sys.argv[1]) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] += 1
    if not masters:
        sys.exit(f"vt_share.py: no cell instance found in {sys.argv[1]}")

    flavours = collections.Counter()
    for master, count in masters.items():
        if master in macros:
            flavours["macro"] += count
        else:
            flavours[master.rsplit("_", 1)[-1]] += count
    cells = sum(count for name, count in flavours.items() if name != "macro")
    slvt_cells = sum(count for master, count in masters.items()
                     if fnmatch.fnmatch(master, slvt))
    share = slvt_cells / cells

    print(f"{'cells':<12} {cells:>8}")
    for name, count in sorted(flavours.items()):
        print(f"{name:<12} {count:>8}")
    print(f"{'slvt_share':<12} {share:>8.3f}")
    print(f"{'slvt_limit':<12} {share_max:>8.3f}")
    if share > share_max:
        sys.exit(f"vt_share.py: SLVT share {share:.3f} is over {share_max:.3f}")


if __name__ == "__main__":
    main()
