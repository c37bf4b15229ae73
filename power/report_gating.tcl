# SETUP
# One corner per session, as the sign-off times them.
set corner $::env(GATING_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(GATING_DB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(GATING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(GATING_SPEF)

# CLOCK GATING CHECKS
# The enable pins of every clock gate, inferred and instantiated alike.
set enables [get_pins -of_objects [get_cells -filter "ref_name == $::env(CLOCK_GATE_CELL)" *] -filter "lib_pin_name == GATE"]
if { [llength $enables] == 0 } {
  utl::error FLW 1130 "no clock gate enable found"
}
set report [open $::env(GATING_REPORT) w]
foreach delay { max min } {
  set path [find_timing_paths -path_delay $delay -to $enables -sort_by_slack -group_path_count 1]
  if { [llength $path] == 0 } {
    utl::error FLW 1131 "no $delay path to a clock gate enable"
  }
  set slack [get_property [lindex $path 0] slack]
  set endpoint [get_full_name [get_property [lindex $path 0] endpoint]]
  set startpoint [get_full_name [get_property [lindex $path 0] startpoint]]
  puts $report [format "GATING %s %s slack %.3f ns from %s to %s (%d enables)" $corner \
    [expr { $delay == "max" ? "setup" : "hold" }] $slack $startpoint $endpoint [llength $enables]]
}
close $report
