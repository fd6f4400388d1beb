# Clocks of a partition or the top, by mode (ps)
# sdc_mode is func or shift, set by the mode's file.

# clk runs at 800 MHz in function and at the 100 MHz shift rate in scan
if {$sdc_mode eq "func"} {
  set clk_period 1250
} else {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable
# Function holds the scan muxes and clock gates' test enables in the functional state, and shift
# holds them in the shift state, so each mode times only its own paths.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [vhm_ports scan_en]
} else {
  set_case_analysis 1 [vhm_ports scan_en]
}
