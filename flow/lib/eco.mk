# ECO settings (ps), read by the ECO stage only

# Hold margin of the swap round, and the setup slack that its swaps must leave
ECO_LAST_HOLD_MARGIN := 3
export VHM_SWAP_SETUP_FLOOR := 20

# Sign-off holds the slew at a register's clock pin to 60 ps at the typical corner. On a long
# leaf wire the slow corner reads a few ps more than the typical one (84 against 80 ps), so the
# routed round buffers every register clock pin over 50 ps at the slow corner.
export VHM_CLOCK_PIN_SLEW := 50
export VHM_CLOCK_PIN_BUFFER := BUFx4f_ASAP7_75t_L
