# Clock buffers for port registers that the tree clocks early
#
# Sign-off holds the registers on port paths within 5% of the period of their clock's mean
# arrival, at every corner. A register that the tree clocks more than VHM_PORT_EARLY ps before
# the mean at some corner gets a clock buffer of its own, one for each leaf net, and the caller's
# hold repair covers the paths into it. A late one is counted, since a buffer cannot make it
# earlier. Arrivals and means are those of the sign-off's own SDC procedures, which the
# constraints source. Scan and reset ports have no port budget and are left out.
proc port_clock_ports {ports} {
  set kept {}
  foreach port $ports {
    if {![string match scan_* [get_full_name $port]] && ![string match *rst_n [get_full_name $port]]} {
      lappend kept $port
    }
  }
  return $kept
}

# port_clock_buffers PREFIX: buffers named PREFIX_buffer_N on nets PREFIX_N; returns their count.
# VHM_PORT_EARLY (ps) and VHM_PORT_CLOCK_BUFFER come from the level's layout settings.
proc port_clock_buffers {prefix} {
  set limit $::env(VHM_PORT_EARLY)
  set port_registers [concat \
    [get_fanout -from [port_clock_ports [all_inputs -no_clocks]] -flat -endpoints_only -only_cells] \
    [get_fanin -to [port_clock_ports [all_outputs]] -flat -startpoints_only -only_cells]]
  set count 0
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {[llength [get_ports -quiet $clock_name]] == 0} {
      continue
    }
    lassign [::clock_arrival::measure $clock_name] name pins means
    set arrivals {}
    dict for {pin corners} $pins {
      dict set arrivals [get_full_name $pin] $corners
    }
    set early {}
    set checked {}
    set late 0
    foreach cell $port_registers {
      set name [get_full_name $cell]
      if {[dict exists $checked $name] || [string match vhm_* [get_property $cell ref_name]]} {
        continue
      }
      foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"] {
        set pin_name [get_full_name $pin]
        if {![dict exists $arrivals $pin_name]} {
          continue
        }
        dict set checked $name 1
        set lowest 0.0
        set highest 0.0
        dict for {corner time} [dict get $arrivals $pin_name] {
          set offset [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
          set lowest [expr {min($lowest, $offset)}]
          set highest [expr {max($highest, $offset)}]
        }
        if {$lowest < -$limit} {
          dict lappend early [get_name [get_nets -of_objects $pin]] $pin
          puts [format "port clock: %s %.1f ps before the mean of %s" $pin_name [expr {-$lowest}] $clock_name]
        }
        if {$highest > $limit} {
          incr late
        }
      }
    }
    puts [format "port clock: %d port registers of %s, %d of them more than %.1f ps after its mean" \
      [dict size $checked] $clock_name $late $limit]
    dict for {net pins} $early {
      insert_buffer -buffer_cell $::env(VHM_PORT_CLOCK_BUFFER) -load_pins $pins \
        -buffer_name ${prefix}_buffer_$count -net_name ${prefix}_$count
      puts "port clock: [llength $pins] port registers on $net behind ${prefix}_buffer_$count"
      incr count
    }
  }
  return $count
}
