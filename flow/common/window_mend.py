# ============================================================================
# window_mend.py
# Guides for the nets of a windowed route's violations
# ============================================================================

import os
import sys

import odb
from openroad import Design, Tech

env = os.environ


def fail(message):
    sys.exit(f"window_mend.py: {message}")


# A window's router cannot move the kept wiring, which stands there as
# obstructions, so a violation against it stays. The nets that
# slice_release.py lists at the violations lose their wires here, the
# incremental global route gives them guides, and window_route.py routes
# them again with the rest of the wiring held.
tech = Tech()
design = Design(tech)
design.readDb(env["SPLICED_DB"])
block = design.getBlock()

with open(env["TOUCHED_NETS"]) as listing:
    mended = {line.strip() for line in listing if line.strip()}
for name in mended:
    if block.findNet(name) is None:
        fail(f"net {name} of {env['TOUCHED_NETS']} is not in the database")

design.evalTclString(f"set_routing_layers -signal {env['MIN_LAYER']}-{env['GUARD_LAYER']} "
                     f"-clock {env['CLOCK_MIN_LAYER']}-{env['MAX_LAYER']}")
design.evalTclString(f"set_global_routing_layer_adjustment {env['MIN_LAYER']}-{env['MAX_LAYER']} "
                     f"{env['ROUTE_ADJUSTMENT']}")
design.evalTclString(f"set_global_routing_layer_adjustment {env['GUARD_LAYER']} 1.0")
design.evalTclString("global_route -start_incremental -allow_congestion")
for name in sorted(mended):
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
design.evalTclString("global_route -end_incremental")
for net in block.getNets():
    if not net.isSpecial() and net.getName() not in mended:
        net.clearGuides()
    elif not net.isSpecial() and not net.getGuides():
        fail(f"net {net.getName()} has no guide after the incremental global route")

print(f"window_mend.py: {len(mended)} nets lose their wires", flush=True)
odb.write_db(design.getDb(), env["PATCHED_DB"])
