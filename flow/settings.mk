# ============================================================================
# settings.mk
# Flow settings shared by both levels, by stage
# ============================================================================

ifndef FLOW_SETTINGS_READ
FLOW_SETTINGS_READ := 1

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

YOSYS                        ?= yosys
OPENROAD                     ?= openroad -no_init -no_splash -exit
OPENROAD_PYTHON              ?= openroad -no_splash -python -exit
PYTHON                       ?= python3
# Every stage reads the project's own files through a content stamp, so a
# fresh checkout, whose files all carry new dates, reruns no stage.
STAMP                        := $(PYTHON) flow/common/stamp.py
DESIGN_FILES                 := $(PYTHON) flow/common/design_files.py

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

export PLATFORM_DIR          := $(FLOW_HOME)/platforms/asap7
export LIB_DIR               := $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF              := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export TRACKS_TCL            := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export RC_TCL                := $(PLATFORM_DIR)/setRC.tcl

# LVT comes first: it gives the flops, tie cells and clock buffers.
VT_FLAVOURS                  := LVT RVT SLVT
VT_TAGS                      := L R SL

export CELL_LEFS             := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export SRAM_LEF              := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SRAM_LIB              := $(LIB_DIR)/fakeram_256x64.lib
export SRAM_MASTER           := fakeram_256x64

corner_libs = $(foreach vt,$(VT_FLAVOURS), \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export LIBS_SLOW             := $(strip $(call corner_libs,SS))
export LIBS_TYPICAL          := $(strip $(call corner_libs,TT))
export LIBS_FAST             := $(strip $(call corner_libs,FF))
export FLOP_LIB              := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The kit bars the small and fractional drives for congestion. DFFHQx4 has
# no scan twin, and neither the set/reset flop nor a latch can be scanned
# without test muxes.
export DONT_USE              := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
                                DFFASRHQN* DFFL* DHL* DLL*
export SLVT_PATTERN          := *_ASAP7_75t_SL
export SLVT_SHARE_MAX        := 0.28

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export ABC_DRIVER            := BUFx2_ASAP7_75t_L
export ABC_LOAD_FF           := 3.898
export TIE_HIGH              := TIEHIx1_ASAP7_75t_L H
export TIE_LOW               := TIELOx1_ASAP7_75t_L L
export KEEP_BUFFER           := BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Every pin layer's tracks repeat on this grid, so an outline or an origin
# on it keeps the tracks of both levels in line.
export GRID_X                := 0.576
export GRID_Y                := 0.192
export SITE                  := asap7sc7p5t
export PIN_LAYER_HORIZONTAL  := M4
export PIN_LAYER_VERTICAL    := M5
export TAP_CELL              := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE          := 25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export POWER_NET             := VDD
export GROUND_NET            := VSS
export RAIL_WIDTH            := 0.018
export RAIL_PITCH            := 0.54

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

export SCAN_FLOP_MAP         := DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export SCAN_LENGTH_MAX       := 250
export SCAN_TREE_FANOUT      := 16
export SCAN_TREE_BUFFERS     := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SYNC_MODULES          := tmu_sync tmu_reset_sync
export SYNC_FIRST_STAGE      := stage1

endif
