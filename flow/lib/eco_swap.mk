# Settings of the ECO's swap round (flow/lib/eco_swap.tcl), in ps

# Hold margin of the swap round, and the setup slack that its swaps must leave
ECO_LAST_HOLD_MARGIN := 3
export VHM_SWAP_SETUP_FLOOR := 20

include $(ROOT)/flow/lib/eco_route.mk
