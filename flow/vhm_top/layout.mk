# vhm_top settings from the clock tree on

# Corners
# Each block has a view per corner, so the fast corner reads the blocks' fast views.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAY_VIEWS)/vhm_ray_slow.lib $(BANK_VIEWS)/vhm_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAY_VIEWS)/vhm_ray_fast.lib $(BANK_VIEWS)/vhm_bank_fast.lib

# Clock tree
# The blocks stay on the tree, which balances each block's clock pin against its own insertion
# delay from the view.
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_step.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/clock_repair_step.tcl

# Timing repair (ps)
export HOLD_SLACK_MARGIN = 10
