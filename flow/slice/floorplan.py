# ============================================================================
# floorplan.py
# Slice outline, SRAM ranks, pins, rows and taps
# ============================================================================

import fnmatch
import math
import os
import re

import odb
import openroad
from openroad import Design, Tech

env = os.environ
stage_dir = env["STAGE_DIR"]
openroad.set_thread_count(int(env["THREADS"]))

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

tech = Tech()
tech.readLef(env["TECH_LEF"])
for lef in env["CELL_LEFS"].split() + [env["SRAM_LEF"]]:
    tech.readLef(lef)

design = Design(tech)
design.readVerilog(env["NETLIST"])
design.link(env["DESIGN_NAME"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def to_microns(value):
    return value / dbu


def snap(value, grid, rounding=round):
    return int(rounding(value / grid)) * grid


def tcl(command):
    design.evalTclString(command)


# ----------------------------------------------------------------------------
# Outline from the measured area
# ----------------------------------------------------------------------------

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
cell_area = sum(inst.getMaster().getArea() for inst in cells) / dbu**2
macro_area = sum(inst.getMaster().getArea() for inst in macros) / dbu**2

utilization = float(env["UTILIZATION"])
aspect = float(env["ASPECT"])
margin = to_dbu(float(env["CORE_MARGIN"]))
grid_x = to_dbu(float(env["GRID_X"]))
grid_y = to_dbu(float(env["GRID_Y"]))

core_area = (cell_area + macro_area) / utilization
core_height = math.sqrt(core_area / aspect)
core_width = aspect * core_height
die_width = snap(to_dbu(core_width) + 2 * margin, grid_x, math.ceil)
die_height = snap(to_dbu(core_height) + 2 * margin, grid_y, math.ceil)

die = (0, 0, die_width, die_height)
core = (margin, margin, die_width - margin, die_height - margin)
core_width_dbu = core[2] - core[0]
core_height_dbu = core[3] - core[1]
start_utilization = (cell_area + macro_area) * dbu**2 / (core_width_dbu * core_height_dbu)

tcl("initialize_floorplan -site {} -die_area {{{}}} -core_area {{{}}}".format(
    env["SITE"],
    " ".join(f"{to_microns(value):.3f}" for value in die),
    " ".join(f"{to_microns(value):.3f}" for value in core)))
tcl(f"source {env['TRACKS_TCL']}")

layer_min = tech.getDB().getTech().findLayer(env["MIN_LAYER"])
layer_max = tech.getDB().getTech().findLayer(env["MAX_LAYER"])
block.setMinRoutingLayer(layer_min.getRoutingLevel())
block.setMaxRoutingLayer(layer_max.getRoutingLevel())

# ----------------------------------------------------------------------------
# SRAM ranks
# ----------------------------------------------------------------------------

# The even rank stands along the north edge and the odd rank along the
# south edge, in columns. Every macro has its pins on its west edge, so
# each one gets the channel west of it, and the east macro sits against
# the core's east edge.


def rank(pattern):
    members = [inst for inst in macros if fnmatch.fnmatch(inst.getName(), pattern)]
    return sorted(members, key=lambda inst: [int(n) for n in re.findall(r"\d+", inst.getName())])


even_rank = rank(env["EVEN_RANK"])
odd_rank = rank(env["ODD_RANK"])
if len(even_rank) != 4 or len(odd_rank) != 4 or len(macros) != 8:
    raise SystemExit(f"floorplan.py: expected four macros in each rank, found "
                     f"{len(even_rank)} even, {len(odd_rank)} odd, {len(macros)} in all")

macro_width = even_rank[0].getMaster().getWidth()
macro_height = even_rank[0].getMaster().getHeight()
halo = to_dbu(float(env["MACRO_HALO"]))
channel = (core_width_dbu - 4 * macro_width) // 4
band_height = core_height_dbu - 2 * macro_height - 2 * halo
if channel < 2 * halo or band_height < 10 * dbu:
    raise SystemExit("floorplan.py: outline too small for the SRAM columns")

north_y = snap(core[3] - macro_height, grid_y, math.floor)
south_y = snap(core[1], grid_y, math.ceil)
for column, (even, odd) in enumerate(zip(even_rank, odd_rank)):
    x = snap(core[0] + (column + 1) * channel + column * macro_width, grid_x, math.floor)
    x = min(x, snap(core[2] - macro_width, grid_x, math.floor))
    for inst, y in ((even, north_y), (odd, south_y)):
        inst.setOrient("R0")
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        odb.dbBox_create(inst, halo, halo, halo, halo)

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tcl("tapcell -distance {distance} -tapcell_master {tap} -endcap_master {tap} "
    "-halo_width_x {halo} -halo_width_y {halo}".format(
        distance=env["TAP_DISTANCE"], tap=env["TAP_CELL"], halo=env["MACRO_HALO"]))

# ----------------------------------------------------------------------------
# ECO reserve
# ----------------------------------------------------------------------------

# The extractors fill the band between the ranks and the corner turn sits
# in the channels of the south rank, so the extractor output registers land
# along the south edge of the band. A density limit across that edge keeps
# room for the sign extension that is added later between those registers
# and the corner-turn write.
band_low = south_y + macro_height + halo
reserve_half = to_dbu(float(env["ECO_HEIGHT"])) // 2
reserve = odb.dbBlockage_create(block, core[0], band_low - reserve_half,
                                core[2], band_low + reserve_half)
reserve.setMaxDensity(100.0 * float(env["ECO_DENSITY"]))

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# North: build data in four groups over the SRAM columns, descriptors
# between them, and requests and control in the middle. South: beat data
# around the beat control, with the scan pairs spread along the edge.
terms = {term.getName(): term for term in block.getBTerms()}


def bits(base):
    names = [name for name in terms if re.fullmatch(re.escape(base) + r"(\[\d+\])?", name)]
    if not names:
        raise SystemExit(f"floorplan.py: no port {base}")
    return sorted(names, key=lambda name: int(re.findall(r"\d+", name)[-1]) if "[" in name else 0)


def split(names, parts):
    size = math.ceil(len(names) / parts)
    return [names[k:k + size] for k in range(0, len(names), size)]


build_data = split(bits("wr_data"), 4)
descriptors = split(bits("desc_fields"), 2)
requests = (bits("clk") + bits("rst_n") + bits("scan_en") + bits("req_valid")
            + bits("req_line") + bits("req_probe") + bits("req_flush")
            + bits("req_credit") + bits("wr_valid") + bits("wr_line"))
north = (build_data[0] + descriptors[0] + build_data[1] + requests
         + build_data[2] + descriptors[1] + build_data[3])

beat_data = split(bits("beat_data"), 2)
beat_control = (bits("beat_ready") + bits("beat_start") + bits("beat_valid")
                + bits("stat_full") + bits("stat_write") + bits("stat_idle"))
south = beat_data[0] + beat_control + beat_data[1]
scan_pairs = list(zip(bits("scan_in"), bits("scan_out")))
for index, pair in reversed(list(enumerate(scan_pairs))):
    position = (2 * index + 1) * len(south) // (2 * len(scan_pairs))
    south[position:position] = list(pair)

placed = set(north) | set(south)
unplaced = sorted(set(terms) - placed)
if unplaced or len(north) + len(south) != len(placed):
    raise SystemExit(f"floorplan.py: pins left out or repeated: {unplaced}")

layer = tech.getDB().getTech().findLayer(env["PIN_LAYER_VERTICAL"])
track_offset, _, pitch = block.findTrackGrid(layer).getGridPatternX(0)
pin_width = layer.getWidth()
pin_length = to_dbu(0.192)


def place_edge(names, y):
    span = core[2] - core[0]
    for index, name in enumerate(names):
        x = core[0] + (2 * index + 1) * span // (2 * len(names))
        x = track_offset + snap(x - track_offset, pitch)
        tcl("place_pin -pin_name {{{}}} -layer {} -location {{{:.3f} {:.3f}}} "
            "-pin_size {{{:.3f} {:.3f}}}".format(
                name, layer.getName(), to_microns(x), to_microns(y),
                to_microns(pin_width), to_microns(pin_length)))


place_edge(north, die[3] - pin_length // 2)
place_edge(south, die[1] + pin_length // 2)

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

with open(os.path.join(stage_dir, "outline.txt"), "w") as report:
    rows = [
        ("cell_area_um2", f"{cell_area:.1f}"),
        ("macro_area_um2", f"{macro_area:.1f}"),
        ("cells", f"{len(cells)}"),
        ("target_utilization", f"{utilization:.3f}"),
        ("core_area_target_um2", f"{core_area:.1f}"),
        ("die_um", f"{to_microns(die_width):.3f} x {to_microns(die_height):.3f}"),
        ("core_um", f"{to_microns(core_width_dbu):.3f} x {to_microns(core_height_dbu):.3f}"),
        ("aspect", f"{die_width / die_height:.3f}"),
        ("start_utilization", f"{start_utilization:.4f}"),
        ("sram_channel_um", f"{to_microns(channel):.3f}"),
        ("band_height_um", f"{to_microns(band_height):.3f}"),
    ]
    for name, value in rows:
        report.write(f"{name:<22} {value}\n")

design.writeDb(os.path.join(stage_dir, "tmu_slice.odb"))
