# Stage engine settings shared by every level
# VHM_ROOT, VHM_RTL_DIRS and VHM_LEVEL come from flow/flow.mk.

export PLATFORM = asap7
export VHM_ROOT VHM_RTL_DIRS VHM_WORK
export FLOW_LIB = $(VHM_ROOT)/flow/lib
export LEVEL_DIR = $(VHM_ROOT)/flow/$(VHM_LEVEL)

# Synthesis
# The slang frontend reads the package and the level's top file, and finds every other module in a
# file named after it, so a half-written module of another level never stops this one.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(VHM_ROOT)/rtl/vhm_pkg.sv $(firstword $(wildcard $(addsuffix /$(VHM_LEVEL).sv,$(VHM_RTL_DIRS))))
export SYNTH_SLANG_ARGS = $(addprefix -y ,$(VHM_RTL_DIRS)) --libext .sv
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
# The stock adder map (FAx1, HAxp5) is slow at SS, so adders are left to ABC
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1250
# A level's flow SDC, where it has one, leaves scan_en free so that its net is buffered and shift
# paths are repaired too. Sign-off reads the func and shift files.
export SDC_FILE = $(firstword $(wildcard $(VHM_ROOT)/constraints/$(VHM_LEVEL).flow.sdc) \
  $(VHM_ROOT)/constraints/$(VHM_LEVEL).func.sdc)

# The register files ship no layout
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_LIB)/size_step.tcl
export FOOTPRINT_TCL = $(FLOW_LIB)/floorplan_step.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_LIB)/macro_step.tcl
export PDN_TCL = $(FLOW_LIB)/grid.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# Placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/scan_stitch_step.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_LIB)/detail_place_step.tcl
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
