# Clocks of a partition or the top, by mode (ps)
# sdc_mode is func, shift or flow (the placer's own), set by the mode's file.

# clk runs at 800 MHz in function and at the 100 MHz shift rate in scan
if {$sdc_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1250
}
create_clock -name clk -period $clk_period [get_ports clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable
# The flow's own mode leaves scan_en free, so that placement buffers its net and later repairs
# time function and shift paths together at the function period.
if {$sdc_mode eq "func"} {
  # Holds the scan muxes and the clock gates' test enables in their functional state
  set_case_analysis 0 [vhm_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  set scan_cells [vhm_must cells [get_cells -hierarchical -filter "ref_name =~ SDF*"] SDF*]
  # Holds every scan flop on its scan input. The clock gates' test enables stay free: OpenSTA takes
  # an ICG whose SE is held at 1 for a constant and would leave the registers behind it unclocked.
  set_case_analysis 1 [get_pins -of_objects $scan_cells -filter "name == SE"]
}
