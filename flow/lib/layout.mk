# Stage settings from the clock tree to GDS, read after a level's config.mk
# A level adds its own in flow/LEVEL/layout.mk.

# Corners
# From the clock tree on, timing repair sees the slow and the fast corner together. The macros
# have one view, which serves both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree
# Timing is repaired in the hook after the tree, once the SDC has been read again, so that port
# delays count from the tree's mean arrival. The stage engine drops SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_LIB)/clock_step.tcl
export POST_CTS_TCL = $(FLOW_LIB)/clock_repair_step.tcl
export VHM_STAGE_SDC := $(SDC_FILE)
export VHM_MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_$(PRIMARY_VT_TAG)

# Timing repair (ps)
export HOLD_SLACK_MARGIN = 15

-include $(VHM_ROOT)/flow/$(VHM_LEVEL)/layout.mk
