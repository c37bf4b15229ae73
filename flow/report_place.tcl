source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SETUP PER CLOCK, SLOW CORNER
set worst [dict create]
set total [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1] {
  set endpoint_clock [get_property $path endpoint_clock]
  set clock [expr { $endpoint_clock == "" ? "unclocked" : [get_name $endpoint_clock] }]
  set slack [get_property $path slack]
  if { ![dict exists $worst $clock] || $slack < [dict get $worst $clock] } {
    dict set worst $clock $slack
  }
  if { $slack < 0 } {
    dict incr total $clock 0
    dict set total $clock [expr { [dict get $total $clock] + $slack }]
  }
}
foreach clock [lsort [dict keys $worst]] {
  set tns [expr { [dict exists $total $clock] ? [dict get $total $clock] : 0.0 }]
  puts [format "PLACED setup %s wns %.3f ns tns %.3f ns" $clock [dict get $worst $clock] $tns]
}

# HOLD, BOTH CORNERS
report_worst_slack -min -digits 3

# AREA
report_design_area
