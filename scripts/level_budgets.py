#!/usr/bin/env python3
# ============================================================================
# level_budgets.py
# IR drop and power of both levels' sign-off runs
# ============================================================================
"""Usage: level_budgets.py --slice REPORT --top REPORT [--plant ir|power]"""

import argparse
import json
import os
import sys
from pathlib import Path

OWN_PARTS = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw")


def load(path, top):
    if not Path(path).is_file():
        sys.exit(f"FAIL missing sign-off report {path}")
    try:
        report = json.loads(Path(path).read_text())
        figures = report["figures"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        sys.exit(f"FAIL unreadable sign-off report {path}: {error}")
    if report.get("top") != top:
        sys.exit(f"FAIL {path} is a run of {report.get('top')}, not {top}")
    if report.get("early") or report.get("not_run"):
        sys.exit(f"FAIL {path} is not a whole run (early or --only)")
    checks = report.get("checks", {})
    print(f"{top}: {path}, verdict {report.get('verdict')}, "
          + ", ".join(f"{name} {checks.get(name, {}).get('status', 'absent')}" for name in ("power", "ir")))
    return figures


def figure(figures, level, name, failures):
    value = figures.get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        failures.append(f"{level} has no figure {name}")
        return None
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--plant", choices=("ir", "power"))
    args = parser.parse_args()
    env = os.environ
    copies = int(env["SLICE_COPIES"])
    slice_drop_max = float(env["IR_SLICE_MAX_PCT"])
    top_drop_max = float(env["IR_TOP_MAX_PCT"])
    total_drop_max = float(env["IR_TOTAL_MAX_PCT"])

    slice_figures = load(args.slice, env.get("SLICE_NAME", "tmu_slice"))
    top_figures = load(args.top, env.get("TOP_NAME", "tmu"))
    failures = []

    # ------------------------------------------------------------------------
    # IR split
    # ------------------------------------------------------------------------

    slice_drop = figure(slice_figures, "slice", "ir_drop_pct", failures)
    top_drop = figure(top_figures, "top", "ir_drop_pct", failures)
    if args.plant == "ir" and slice_drop is not None:
        slice_drop = slice_drop_max + 0.01
    if slice_drop is not None and top_drop is not None:
        rows = [("slice drop", slice_drop, slice_drop_max), ("top drop", top_drop, top_drop_max),
                ("sum of drops", slice_drop + top_drop, total_drop_max)]
        for name, value, limit in rows:
            print(f"{name:<28} {value:>9.3f} %   at most {limit:.3f} %")
            if value > limit:
                failures.append(f"{name} {value:.3f}% is over {limit:.3f}%")

    # ------------------------------------------------------------------------
    # Power across levels
    # ------------------------------------------------------------------------

    slice_power = figure(slice_figures, "slice", "power_mw", failures)
    top_power = figure(top_figures, "top", "power_mw", failures)
    own_parts = [figure(top_figures, "top", name, failures) for name in OWN_PARTS]
    if slice_power is not None and top_power is not None and None not in own_parts:
        own = sum(own_parts)
        needed = own + copies * slice_power
        if args.plant == "power":
            top_power = needed - 0.01
        print(f"{'slice power':<28} {slice_power:>9.3f} mW")
        print(f"{'top own cells':<28} {own:>9.3f} mW")
        print(f"{'top total':<28} {top_power:>9.3f} mW   at least {needed:.3f} mW "
              f"(own cells and {copies} slices)")
        if top_power < needed:
            failures.append(f"top power {top_power:.3f} mW is under its own cells and {copies} slices, {needed:.3f} mW")

    # The SRAM has a typical view only, and the sign-off power settings give
    # it a fixed figure, so both comparisons rest on estimates.
    print("note: power and drop rest on the SRAM's typical view and its stated power, so they are estimates")
    for failure in failures:
        print(f"FAIL {failure}")
    print("LEVELS FAIL" if failures else "LEVELS PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
