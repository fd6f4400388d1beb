# Clock-path slew limit (ps), which the clock slew guard must notice
set_max_transition 60 -clock_path [all_clocks]
