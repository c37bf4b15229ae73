set side $::env(VIEWS_SIDE)
set corner $::env(VIEWS_CORNER)
set handoff $::env(VIEWS_HANDOFF)
set work $::env(VIEWS_WORK)
set view_file $::env(VIEWS_LIBERTY)

# TOLERANCE
# A view figure may differ from the flat one by 5 ps plus 1% of the delay
# inside the block that its arc stands for: the clock latency and the data
# path to the capturing register for an input, the arrival at the pin for an
# output, the latency itself for a clock. The views interpolate their tables
# between a few slews and loads.
set tolerance_ns 0.005
set tolerance_share 0.01

set groups {smp desc llr sym est scan}
set clocks {chan_clk core_clk}

proc read_file { path } {
  if { ![file readable $path] } {
    utl::error FLW 990 "$path is missing"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# LIBRARIES
switch $corner {
  slow_1p08V_125C { set libraries $::env(SLOW_LIB_FILES) }
  typ_1p20V_25C   { set libraries $::env(TYP_LIB_FILES) }
  fast_1p32V_m40C { set libraries $::env(FAST_LIB_FILES) }
  default         { utl::error FLW 991 "unknown corner '$corner'" }
}
foreach library $libraries {
  read_liberty $library
}

# FLAT NETLIST
# The final netlist and parasitics under the corner's hand-off SDC in the
# functional mode. Its constraints are written out for the test top.
if { $side == "flat" } {
  read_verilog $handoff/tsync.v
  link_design tsync
  read_spef $handoff/tsync.spef

  # DRIVERS
  # Every input, clocks included, gets a fixed transition here and in the
  # test top in place of the SDC's driving cells, as when the views were
  # written. A view gives each pin its lumped capacitance, so a driver in the
  # top sees more load than the resistive wire behind the pin presents in
  # flat timing. With the SDC's drivers that alone moved the figures by up
  # to 15 ps. The transition lies between the views' table points, so their
  # interpolation is checked too.
  set input_transition 0.12
  set lines {}
  set drivers 0
  foreach line [split [read_file $handoff/tsync_$corner.sdc] "\n"] {
    if { [string match "set_driving_cell *" $line] } {
      incr drivers
      continue
    }
    lappend lines $line
  }
  if { $drivers == 0 } {
    utl::error FLW 989 "tsync_$corner.sdc sets no input drivers"
  }
  set stream [open $work/flat_input_$corner.sdc w]
  puts $stream [join $lines "\n"]
  close $stream
  set ::SIGNOFF_MODE func
  read_sdc $work/flat_input_$corner.sdc
  set_input_transition $input_transition [all_inputs]
  write_sdc $work/flat_$corner.sdc
} elseif { $side == "view" } {

  # TEST TOP
  # One instance of the view, with every pin on a port of the same name.
  read_liberty $view_file
  set cells [get_lib_cells -quiet */tsync]
  if { [llength $cells] != 1 } {
    utl::error FLW 992 "$view_file does not hold exactly one cell tsync"
  }
  set view_library [get_name [get_property [lindex $cells 0] library]]
  set widths {}
  set directions {}
  foreach pin [get_lib_pins $view_library/tsync/*] {
    set name [get_name $pin]
    if { [regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] } {
      set name $bus
      dict lappend widths $bus $bit
    }
    dict set directions $name [get_property $pin direction]
  }
  set declarations {}
  set connections {}
  dict for {name direction} $directions {
    set range ""
    if { [dict exists $widths $name] } {
      set bits [lsort -integer [dict get $widths $name]]
      if { [lindex $bits 0] != 0 || [lindex $bits end] != [llength $bits] - 1 } {
        utl::error FLW 993 "bus $name of the view has the bits $bits"
      }
      set range "\[[lindex $bits end]:0\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  set stream [open $work/views_top.v w]
  puts $stream "module views_top ([join [dict keys $directions] {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  tsync u_tsync ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $work/views_top.v
  link_design views_top

  # PORT CONSTRAINTS
  # The flat session's clocks, derates, port delays, transitions, loads and
  # case analysis, command by command. Its exceptions name pins inside the
  # block, which the view stands for, so they are left out.
  set kept {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate \
    set_case_analysis set_input_transition set_load set_input_delay set_output_delay}
  set dropped {current_design set_max_delay set_false_path}
  set command ""
  set replayed 0
  foreach line [split [read_file $work/flat_$corner.sdc] "\n"] {
    append command $line "\n"
    if { ![info complete $command] || [string index $line end] == "\\" } {
      continue
    }
    set text [string trim $command]
    set command ""
    if { $text == "" || [string match "#*" $text] } {
      continue
    }
    set word [lindex [split $text] 0]
    if { $word in $dropped } {
      continue
    }
    if { $word ni $kept || [regexp {get_pins|get_cells|get_nets} $text] } {
      utl::error FLW 994 "cannot take over to the test top: $text"
    }
    eval $text
    incr replayed
  }
  puts "VIEWS $corner replayed $replayed port constraints on the test top"
} else {
  utl::error FLW 995 "VIEWS_SIDE must be flat or view, not '$side'"
}

# FIGURES
# The worst slack of each interface's inputs and outputs, at setup and at
# hold, and the delay inside the block behind it.
proc worst { paths from_port } {
  set found {}
  foreach path $paths {
    set slack [get_property $path slack]
    if { $found != {} && $slack >= [lindex $found 0] } {
      continue
    }
    set arrival [get_property $path arrival]
    if { $from_port } {
      set points [get_property $path points]
      set inside [expr { $arrival - [get_property [lindex $points 0] arrival] }]
      set clock_pin [get_property $path endpoint_clock_pin]
      if { $clock_pin != "" } {
        set inside [expr { $inside + [get_property $clock_pin arrival_max_rise] }]
      }
    } else {
      set inside $arrival
    }
    set found [list $slack $inside]
  }
  if { $found == {} } {
    return {none 0}
  }
  return $found
}

set figures {}
foreach group $groups {
  set inputs [get_ports -quiet ${group}_* -filter "direction == input"]
  set outputs [get_ports -quiet ${group}_* -filter "direction == output"]
  foreach {kind delay} {setup max hold min} {
    dict set figures "$group in $kind" [worst [find_timing_paths -from $inputs -path_delay $delay -group_path_count 1] 1]
    dict set figures "$group out $kind" [worst [find_timing_paths -to $outputs -path_delay $delay -group_path_count 1] 0]
  }
}

# CLOCK LATENCY
# The views keep the clock tree delay without the derates, so the latency
# is compared with the derates taken off on both sides.
unset_timing_derate
foreach clock $clocks {
  set command [list report_clock_latency -clock $clock -digits 4]
  if { $side == "view" } {
    lappend command -include_internal_latency
  }
  with_output_to_variable text $command
  if { ![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n} $text -> early late] } {
    utl::error FLW 996 "no latency of $clock in:\n$text"
  }
  dict set figures "$clock latency min" [list $early $early]
  dict set figures "$clock latency max" [list $late $late]
}

set stream [open $work/${side}_$corner.txt w]
dict for {key figure} $figures {
  puts $stream [list $key {*}$figure]
}
close $stream

if { $side == "flat" } {
  puts "VIEWS $corner flat figures written"
  exit
}

# COMPARISON
set flat {}
foreach line [split [string trim [read_file $work/flat_$corner.txt]] "\n"] {
  if { [llength $line] != 3 } {
    utl::error FLW 997 "flat_$corner.txt: cannot read '$line'"
  }
  dict set flat [lindex $line 0] [lrange $line 1 2]
}
if { [lsort [dict keys $flat]] != [lsort [dict keys $figures]] } {
  utl::error FLW 998 "flat_$corner.txt does not hold the figures of this check"
}

set report [open $work/views_$corner.txt w]
set failures 0
puts $report [format "%-24s %10s %10s %9s %9s" "figure ($corner)" "flat ns" "view ns" "diff ps" "limit ps"]
dict for {key figure} $figures {
  lassign [dict get $flat $key] flat_value inside
  set view_value [lindex $figure 0]
  # Every interface has inputs and outputs with port delays, so a figure
  # without a path fails on either side.
  if { $flat_value == "none" || $view_value == "none" } {
    set verdict FAIL
    set line [format "%-24s %10s %10s %9s %9s  %s" $key $flat_value $view_value - - $verdict]
  } else {
    set limit [expr { $tolerance_ns + $tolerance_share * abs($inside) }]
    set difference [expr { $view_value - $flat_value }]
    set verdict [expr { abs($difference) <= $limit ? "ok" : "FAIL" }]
    set line [format "%-24s %10.4f %10.4f %9.1f %9.1f  %s" $key $flat_value $view_value \
      [expr { 1000 * $difference }] [expr { 1000 * $limit }] $verdict]
  }
  if { $verdict == "FAIL" } {
    incr failures
  }
  puts $report $line
}
set verdict [expr { $failures == 0 ? "PASS" : "FAIL" }]
puts $report "VIEWS CHECK $verdict $corner view [file tail $view_file], $failures of [dict size $figures] figures outside the tolerance"
close $report
puts [read_file $work/views_$corner.txt]
if { $failures > 0 } {
  utl::error FLW 999 "the view of $corner differs from flat timing in $failures figures"
}
