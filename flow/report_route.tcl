source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) != "" } {
  read_spef $::env(REPORT_SPEF)
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# SLACK PER CLOCK AND CORNER
proc report_slack { kind corner } {
  set worst [dict create]
  set total [dict create]
  foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint_clock [get_property $path endpoint_clock]
    set clock [expr { $endpoint_clock == "" ? "unclocked" : [get_name $endpoint_clock] }]
    set slack [get_property $path slack]
    if { ![dict exists $worst $clock] || $slack < [dict get $worst $clock] } {
      dict set worst $clock $slack
    }
    if { $slack < 0 } {
      dict set total $clock [expr { [dict exists $total $clock] ? [dict get $total $clock] + $slack : $slack }]
    }
  }
  set check [expr { $kind == "max" ? "setup" : "hold" }]
  foreach clock [lsort [dict keys $worst]] {
    set tns [expr { [dict exists $total $clock] ? [dict get $total $clock] : 0.0 }]
    puts [format "ROUTE %s %s %s wns %.3f ns tns %.3f ns" $check $corner $clock [dict get $worst $clock] $tns]
  }
}
foreach corner {slow fast} {
  report_slack max $corner
  report_slack min $corner
}

# INSERTION DELAY AND SKEW
# Sinks are the register clock pins and the SRAM clock pins of a clock. The
# figures are late arrivals at the slow corner from the port, so the skew
# holds no derate between early and late paths.
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set first ""
  set last ""
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set pin_clocks [get_property $pin clocks]
    if { [llength $pin_clocks] != 1 || [get_name [lindex $pin_clocks 0]] != $clock_name } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $first == "" || $arrival < [lindex $first 0] } { set first [list $arrival [get_full_name $pin]] }
    if { $last == "" || $arrival > [lindex $last 0] } { set last [list $arrival [get_full_name $pin]] }
  }
  if { $first == "" } {
    utl::error FLW 990 "clock $clock_name reaches no register or SRAM clock pin"
  }
  puts [format "ROUTE clock %s insertion %.3f ns skew %.3f ns earliest %s %.3f latest %s %.3f" $clock_name \
    [lindex $last 0] [expr { [lindex $last 0] - [lindex $first 0] }] \
    [lindex $first 1] [lindex $first 0] [lindex $last 1] [lindex $last 0]]
}

# LIMITS AND AREA
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "ROUTE limits slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]"
report_design_area
