#!/usr/bin/env python3
# ============================================================================
# slvt_share.py
# SLVT share of the final netlist of each level
# ============================================================================
"""Usage: slvt_share.py NETLIST [NETLIST ...]"""

import collections
import fnmatch
import os
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
PHYSICAL = ("FILLER*", "TAPCELL*", "DECAP*")


def count(path, cell_pattern):
    masters = collections.Counter()
    for line in Path(path).read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match[1] not in KEYWORDS:
            masters[match[1]] += 1
    return {master: number for master, number in masters.items()
            if fnmatch.fnmatch(master, cell_pattern)
            and not any(fnmatch.fnmatch(master, pattern) for pattern in PHYSICAL)}, masters


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: slvt_share.py NETLIST [NETLIST ...]")
    share_max = float(os.environ["SLVT_SHARE_MAX"])
    slvt = os.environ["SLVT_PATTERN"]
    cell_pattern = os.environ.get("CELL_PATTERN", "*_ASAP7_75t_*")

    failures = []
    print(f"{'netlist':<40} {'cells':>8} {'slvt':>8} {'share':>7} {'limit':>7}")
    for path in sys.argv[1:]:
        if not Path(path).is_file():
            failures.append(f"{path} is missing")
            continue
        cells, masters = count(path, cell_pattern)
        total = sum(cells.values())
        if not total:
            failures.append(f"no standard cell found in {path}")
            continue
        slvt_cells = sum(number for master, number in cells.items() if fnmatch.fnmatch(master, slvt))
        share = slvt_cells / total
        others = sorted(set(masters) - set(cells))
        print(f"{path:<40} {total:>8} {slvt_cells:>8} {share:>7.3f} {share_max:>7.3f}")
        if others:
            print(f"  not counted: {', '.join(others[:8])}{' ...' if len(others) > 8 else ''}")
        if share > share_max:
            failures.append(f"SLVT share {share:.3f} of {path} is over {share_max:.3f}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("SLVT FAIL" if failures else "SLVT PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
