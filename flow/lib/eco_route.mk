# Settings of the ECO's routed round (flow/lib/eco.tcl)

# Sign-off holds the slew at a register's clock pin to 60 ps at the typical corner. On a long
# leaf wire the slow corner reads a few ps more than the typical one (84 against 80 ps), so the
# routed round buffers every register clock pin over 50 ps at the slow corner.
export VHM_CLOCK_PIN_SLEW := 50
export VHM_CLOCK_PIN_BUFFER := BUFx4f_ASAP7_75t_L

# A buffer that drives an output port over 250 ps of slew at the slow corner, against sign-off's
# 320, is replaced by a BUFx6f (flow/lib/eco.tcl)
export VHM_PORT_DRIVER_SLEW := 250
export VHM_PORT_DRIVER_BUFFER := BUFx6f_ASAP7_75t_L

# The full reroute after the repair can add a few ps of slew (a clock gate enable came out at
# 322 ps against sign-off's 320 with a driver already in SLVT), so the routed round repairs
# slew with a 10% margin. The flow's own SLEW_MARGIN would reach every stage of every level, so
# eco.tcl sets it for its own session only.
export VHM_ECO_SLEW_MARGIN := 10
