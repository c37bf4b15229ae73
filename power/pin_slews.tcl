foreach lib $::env(PIN_SLEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(PIN_SLEWS_DB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(PIN_SLEWS_SDC)
read_spef $::env(PIN_SLEWS_SPEF)

# SIGN-OFF'S POWER SESSION
# The sign-off reads power with the ports' drivers and loads alone, so the
# clocks, the case analysis and the derates go again. Case analysis would
# drop the arcs from scan_en and test_mode, and with them slews that the
# sign-off sees.
delete_clock -all
foreach port [all_inputs] {
  unset_case_analysis $port
}
unset_timing_derate
set_cmd_units -time ns -capacitance pF

# SLEWS AND LOADS
set report [open $::env(PIN_SLEWS_REPORT) w]
set slews 0
set loads 0
foreach inst [get_cells *] {
  if { [get_property $inst is_hierarchical] } {
    continue
  }
  set name [string map {\\ {}} [get_full_name $inst]]
  foreach pin [get_pins -of_objects $inst] {
    set net [$pin net]
    set direction [get_property $pin direction]
    if { $net == "NULL" || $direction ni {input output} } {
      continue
    }
    set port [get_property $pin name]
    if { $direction == "output" } {
      set load [expr { [sta::Net_capacitance $net [sta::cmd_scene] max] * 1e12 }]
      puts $report [format "LOAD\t%s\t%s\t%.6f" $name $port $load]
      incr loads
    } else {
      puts $report "SLEW\t$name\t$port\t[get_property $pin slew_max_rise]\t[get_property $pin slew_max_fall]"
      incr slews
    }
  }
}
puts $report "END\t$slews\t$loads"
close $report
puts "pin slews: $slews input pins, $loads output loads"
