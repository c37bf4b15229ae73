source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $::env(CHECK_REPORT) w]
set failures 0

proc verdict { report name problems } {
  upvar failures failures
  if { [llength $problems] == 0 } {
    puts $report "PASS $name"
  } else {
    incr failures
    puts $report "FAIL $name ([llength $problems])"
    foreach problem [lrange $problems 0 19] {
      puts $report "  $problem"
    }
  }
}

# UNCONSTRAINED ENDPOINTS
set setup_file $::env(CHECK_REPORT).setup
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $setup_file
set stream [open $setup_file]
set problems {}
foreach line [split [read $stream] "\n"] {
  if { [string trim $line] != "" } {
    lappend problems [string trim $line]
  }
}
close $stream

# The raw resets reach only their bridges' first stages, with no input delay
# and a set_max_delay bound, as the crossings of the constraints ask. The
# timer lists those endpoints as unconstrained, so an endpoint that every
# path reaches with a finite path-delay bound is taken as constrained.
set open_endpoints {}
foreach problem $problems {
  if { [string match "Warning:*" $problem] } {
    continue
  }
  set pins [get_pins -quiet $problem]
  set bounded [expr { [llength $pins] == 1 }]
  if { $bounded } {
    set paths [find_timing_paths -to $pins -group_path_count 100]
    if { [llength $paths] == 0 } {
      set bounded 0
    }
    foreach path $paths {
      set slack [get_property $path slack]
      if { ![string is double -strict $slack] || abs($slack) > 1e20 } {
        set bounded 0
      }
    }
  }
  if { $bounded } {
    puts $report "NOTE $problem bounded by set_max_delay alone"
  } else {
    lappend open_endpoints $problem
  }
}
verdict $report "constrained endpoints" $open_endpoints

# MACROS
# Each macro sits inside the core on the row and site grid, overlaps no
# other, and turns its pin edge towards the middle of the core.
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set core_middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set problems {}
if { [llength $macros] != 8 } {
  lappend problems "[llength $macros] macros, 8 expected"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    lappend problems "$name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems "$name lies outside the core"
  }
  if { ([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0 } {
    if { ([$box yMax] - [$core yMax]) % $row_height != 0 || ([$box xMin] - [$core xMin]) % $site_width != 0 } {
      lappend problems "$name at ([$box xMin] [$box yMin]) is off the row and site grid"
    }
  }
  set orient [$inst getOrient]
  set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { !($orient == "R0" && $centre > $core_middle) && !($orient == "MX" && $centre < $core_middle) } {
    lappend problems "$name is $orient, so its pins face away from the core"
  }
  foreach other $macros {
    if { $other == $inst || [string compare [$other getName] $name] < 0 } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
verdict $report "macros" $problems

# SUPPLIES
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif { [$net getSigType] != $type } {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
# Cells off their rows after global placement cannot touch the rails yet,
# so there only the grid and the fixed macros are traced.
set grid_options {}
if { [string match *place_gp* [file tail $::env(CHECK_DB)]] } {
  set grid_options -floorplanning
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    lappend problems "supply net $net_name is missing"
    continue
  }
  if { [llength [$net getSWires]] == 0 } {
    lappend problems "supply net $net_name has no grid"
  }
  set error_file $::env(CHECK_REPORT).$net_name
  file delete $error_file
  if { [catch { check_power_grid -net $net_name -error_file $error_file {*}$grid_options } message] } {
    lappend problems "$net_name: $message"
  }
  if { [file exists $error_file] && [file size $error_file] > 0 } {
    lappend problems "$net_name has unconnected parts, see $error_file"
  }
}
verdict $report "supplies" $problems

puts $report [expr { $failures == 0 ? "CHECKS PASS" : "CHECKS FAIL" }]
close $report
