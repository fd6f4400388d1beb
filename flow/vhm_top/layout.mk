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

# Hold repair after global route, past the stock buffer limit
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route_step.tcl

# Port registers more than this many ps before their clock's mean arrival get a clock buffer of
# their own, after the tree and again in the ECO (flow/lib/port_clock.tcl). Sign-off allows
# 62.5 ps (5% of the period); a BUFx4f adds about 20 ps at SS.
export VHM_PORT_EARLY = 45
export VHM_PORT_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L

# Block branches (flow/vhm_top/clock_repair_step.tcl): the buffer beside each block clock pin
# and the repeaters of a long branch, the expected delay of the branch (ps at the slow corner)
# and of each repeater stage per reach (um), and the delay buffer that evens a branch out
export VHM_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export VHM_BRANCH_BUFFER = BUFx12f_ASAP7_75t_L
export VHM_BRANCH_DELAY = 45
export VHM_BRANCH_STAGE = 30
export VHM_BRANCH_REACH = 60
export VHM_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
export VHM_DELAY_STEP = 16

# Leaves of the top's tree more than VHM_LEAF_EARLY ps before its mean take at most
# VHM_LEAF_DELAYS delay buffers, in VHM_LEAF_PASSES passes. Free leaves more than VHM_LEAF_LATE ps
# after it, in groups at most VHM_LATE_GROUP_SPAN um wide, get a branch of their own, whose
# buffer adds about VHM_LATE_BRANCH_DELAY ps.
export VHM_LEAF_EARLY = 20
export VHM_LEAF_DELAYS = 5
export VHM_LEAF_PASSES = 2
export VHM_LEAF_LATE = 25
export VHM_LATE_GROUP_SPAN = 40
export VHM_LATE_BRANCH_DELAY = 25

# Buffer of a scan hop longer than VHM_SCAN_HOP_REACH um (flow/lib/scan_restitch.tcl)
export VHM_SCAN_HOP_BUFFER = BUFx4f_ASAP7_75t_L
export VHM_SCAN_HOP_REACH = 50
