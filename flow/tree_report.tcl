# CORNERS
# Insertion and skew are taken at the slow corner, as the clock check takes
# them, and the tree's power at the typical corner.
define_corners slow typ
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty -corner typ $lib
}
read_db $::env(TREE_DB)

set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) != "" } {
  read_spef $::env(TREE_SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set report [open $::env(TREE_REPORT) w]

proc say { report text } {
  puts $report $text
  puts $text
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean { values } {
  if { [llength $values] == 0 } {
    return 0.0
  }
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# TREE WALK
# From the port through buffers, inverters and clock gates, breadth first.
# Each tree cell and sink gets its level (buffers and inverters from the
# port, trunk included) and the gate above it, if any. Flop and macro clock
# pins are the sinks, and a leaf is a tree cell or gate whose output net
# holds at least one sink.
proc walk_tree { block port } {
  upvar tree tree sinks sinks gates gates leaves leaves
  set tree [dict create]
  set sinks [dict create]
  set gates [dict create]
  set leaves [dict create]
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    return
  }
  set pending [list [list [$bterm getNet] 0 "" ""]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net level gate driver
    set pending [lrange $pending 1 end]
    set net_sinks 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set gclk [$inst findITerm GCLK]
      if { $gclk == "NULL" && ([$master isBlock] || [$master isSequential]) } {
        dict set sinks [pin_name $iterm] [list $iterm $level $gate [$master isBlock]]
        incr net_sinks
        continue
      }
      set name [$inst getName]
      if { [dict exists $tree $name] || [dict exists $gates $name] } {
        continue
      }
      if { $gclk != "NULL" } {
        dict set gates $name [list $level $driver]
        if { [$gclk getNet] != "NULL" } {
          lappend pending [list [$gclk getNet] $level $name $name]
        }
        continue
      }
      set outputs {}
      foreach pin [$inst getITerms] {
        if { [$pin isOutputSignal] && [$pin getNet] != "NULL" } {
          lappend outputs [$pin getNet]
        }
      }
      # Antenna diodes hang on clock nets too but drive nothing.
      if { [llength $outputs] == 0 } {
        continue
      }
      dict set tree $name [list [expr { $level + 1 }] $gate [$master getName] [llength [[lindex $outputs 0] getITerms]]]
      foreach output $outputs {
        lappend pending [list $output [expr { $level + 1 }] $gate $name]
      }
    }
    if { $net_sinks > 0 && $driver != "" } {
      dict incr leaves $driver $net_sinks
    }
  }
}

# CELLS BY TYPE AND LEVEL
proc report_cells { report clock tree gates } {
  set levels [dict create]
  set cells [dict create]
  foreach { name data } $tree {
    lassign $data level gate master
    dict incr cells $master
    dict set levels $level $master [expr { [dict exists $levels $level $master] ? [dict get $levels $level $master] + 1 : 1 }]
  }
  set text {}
  foreach master [lsort [dict keys $cells]] {
    lappend text "$master [dict get $cells $master]"
  }
  say $report [format "TREE %s cells %d: %s" $clock [dict size $tree] [join $text ", "]]
  foreach level [lsort -integer [dict keys $levels]] {
    set text {}
    set count 0
    dict for { master number } [dict get $levels $level] {
      lappend text "$master $number"
      incr count $number
    }
    set gate_count 0
    dict for { name data } $gates {
      if { [lindex $data 0] == $level } {
        incr gate_count
      }
    }
    say $report [format "TREE %s level %d: %d cells (%s), %d gates fed" $clock $level $count \
      [join [lsort $text] ", "] $gate_count]
  }
}

# LEAVES
# Sinks per leaf for free sinks and for those behind gates. The floor is the
# fewest leaf cells that the fanout limit allows: none for a gate with up to
# eight sinks, which could drive them itself. Gate groups are summed by
# size, and cells above the leaves by fanout.
proc report_leaves { report clock tree sinks gates leaves fanout_limit } {
  set group_sinks [dict create]
  dict for { pin data } $sinks {
    dict incr group_sinks [lindex $data 2]
  }
  set group_leaves [dict create]
  set gate_leaves 0
  set gate_leaf_sinks 0
  set histogram [dict create]
  dict for { driver count } $leaves {
    if { [dict exists $gates $driver] } {
      incr gate_leaves
      incr gate_leaf_sinks $count
      continue
    }
    dict incr group_leaves [lindex [dict get $tree $driver] 1]
    dict incr histogram $count
  }
  set upper [dict create]
  dict for { name data } $tree {
    if { ![dict exists $leaves $name] } {
      dict incr upper [expr { [lindex $data 3] - 1 }]
    }
  }

  set totals [dict create free,sinks 0 free,leaves 0 free,floor 0 gated,sinks 0 gated,leaves 0 gated,floor 0]
  set buckets [dict create]
  dict for { gate count } $group_sinks {
    set leaf_count [expr { [dict exists $group_leaves $gate] ? [dict get $group_leaves $gate] : 0 }]
    set floor [expr { ($count + $fanout_limit - 1) / $fanout_limit }]
    set kind [expr { $gate == "" ? "free" : "gated" }]
    if { $kind == "gated" } {
      if { $count <= $fanout_limit } {
        set floor 0
      }
      set size [expr { $count <= 8 ? "1-8" : ($count <= 16 ? "9-16" : ($count <= 32 ? "17-32" : "33+")) }]
      foreach { key value } [list gates 1 sinks $count leaves $leaf_count floor $floor] {
        dict set buckets $size $key [expr { [dict exists $buckets $size $key] ? [dict get $buckets $size $key] + $value : $value }]
      }
    }
    dict incr totals $kind,sinks $count
    dict incr totals $kind,leaves $leaf_count
    dict incr totals $kind,floor $floor
  }

  say $report [format "TREE %s sinks %d: free %d, gated %d behind %d gates" $clock [dict size $sinks] \
    [dict get $totals free,sinks] [dict get $totals gated,sinks] [expr { [dict size $group_sinks] - [dict exists $group_sinks ""] }]]
  set all_leaves 0
  set all_sinks 0
  set all_floor 0
  foreach kind { free gated } {
    set count [dict get $totals $kind,leaves]
    set served [expr { [dict get $totals $kind,sinks] - ($kind == "gated" ? $gate_leaf_sinks : 0) }]
    say $report [format "TREE %s leaves %s %d, sinks per leaf %.2f, floor %d" $clock $kind $count \
      [expr { $count ? double($served) / $count : 0.0 }] [dict get $totals $kind,floor]]
    incr all_leaves $count
    incr all_sinks $served
    incr all_floor [dict get $totals $kind,floor]
  }
  say $report [format "TREE %s leaves %d, sinks per leaf %.2f, floor %d, gates as leaves %d with %d sinks" \
    $clock $all_leaves [expr { $all_leaves ? double($all_sinks) / $all_leaves : 0.0 }] $all_floor \
    $gate_leaves $gate_leaf_sinks]
  foreach size { 1-8 9-16 17-32 33+ } {
    if { [dict exists $buckets $size] } {
      say $report [format "TREE %s gates with %s sinks: %d gates, %d sinks, %d leaves, floor %d" $clock $size \
        [dict get $buckets $size gates] [dict get $buckets $size sinks] [dict get $buckets $size leaves] \
        [dict get $buckets $size floor]]
    }
  }
  set text {}
  foreach count [lsort -integer [dict keys $histogram]] {
    lappend text "$count:[dict get $histogram $count]"
  }
  say $report "TREE $clock leaf fanout [join $text { }]"
  set text {}
  foreach count [lsort -integer [dict keys $upper]] {
    lappend text "$count:[dict get $upper $count]"
  }
  say $report "TREE $clock upper fanout [join $text { }]"
}

# INSERTION, SKEW AND READ CLOCKS
# The read clocks are the sample buffers' read clock pins, whose lead on the
# mean the speed grade sets.
proc report_arrivals { report clock sinks read_pin } {
  set port_arrival [get_property [get_ports $clock] arrival_max_rise]
  set all {}
  set groups [dict create 0 {} 1 {}]
  set earliest ""
  set latest ""
  set read_pins {}
  dict for { pin data } $sinks {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if { ![string is double -strict $arrival] || $arrival > 1.0e6 } {
      utl::error FLW 1233 "$clock sink $pin has no arrival"
    }
    set delay [expr { $arrival - $port_arrival }]
    lappend all $delay
    dict lappend groups [expr { [lindex $data 2] != "" }] $delay
    if { $earliest == "" || $delay < [lindex $earliest 0] } { set earliest [list $delay $pin] }
    if { $latest == "" || $delay > [lindex $latest 0] } { set latest [list $delay $pin] }
    if { [lindex $data 3] && [string match */$read_pin $pin] } {
      lappend read_pins $delay
    }
  }
  set average [mean $all]
  say $report [format "TREE %s insertion earliest %.3f mean %.3f latest %.3f ns, skew %.3f ns (%s to %s)" $clock \
    [lindex $earliest 0] $average [lindex $latest 0] [expr { [lindex $latest 0] - [lindex $earliest 0] }] \
    [lindex $earliest 1] [lindex $latest 1]]
  foreach { label gated } { free 0 gated 1 } {
    set values [dict get $groups $gated]
    if { [llength $values] > 0 } {
      say $report [format "TREE %s %s sinks from %.3f to %.3f, mean %.3f ns" $clock $label \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
    }
  }
  if { [llength $read_pins] > 0 } {
    say $report [format "TREE %s read clocks %d lead the mean by %.3f to %.3f ns" $clock [llength $read_pins] \
      [expr { $average - [tcl::mathfunc::max {*}$read_pins] }] [expr { $average - [tcl::mathfunc::min {*}$read_pins] }]]
  }
}

# CLOCKS
# Every tree cell is also listed, a line each, beside the report.
set fanout_limit 8
set read_pin [expr { [info exists ::env(READ_CLOCK_PIN)] ? $::env(READ_CLOCK_PIN) : "B_CLK" }]
set failures 0
set tree_cells {}
set cell_list [open $::env(TREE_REPORT).cells w]
foreach clock { core_clk chan_clk } {
  walk_tree $block $clock
  if { [dict size $sinks] == 0 } {
    say $report "TREE $clock: no sink found behind the port"
    incr failures
    continue
  }
  if { [dict size $tree] == 0 } {
    say $report "TREE $clock: no clock tree"
    incr failures
    continue
  }
  report_cells $report $clock $tree $gates
  report_leaves $report $clock $tree $sinks $gates $leaves $fanout_limit
  set full 0
  dict for { name data } $tree {
    if { [lindex $data 3] - 1 >= $fanout_limit } {
      incr full
    }
  }
  say $report "TREE $clock nets at the fanout limit $full"
  report_arrivals $report $clock $sinks $read_pin
  lappend tree_cells {*}[dict keys $tree] {*}[dict keys $gates]
  dict for { name data } $tree {
    lassign $data level gate master loads
    puts $cell_list [list $name $clock $level [expr { $gate == "" ? "free" : "gated" }] \
      [expr { [dict exists $leaves $name] ? "leaf" : "upper" }] $master [expr { $loads - 1 }]]
  }
  dict for { name data } $gates {
    puts $cell_list [list $name $clock [lindex $data 0] gate gate $::env(CLOCK_GATE_CELL) 0]
  }
}
close $cell_list

# POWER
# Every tree net toggles at its clock's rate, gated ones too, so this is the
# tree's power with every gate open: a figure to compare trees by.
if { [llength $tree_cells] > 0 } {
  set power_file $::env(TREE_REPORT).power
  report_power -corner typ -instances [get_cells $tree_cells] -digits 6 > $power_file
  set total 0.0
  set stream [open $power_file]
  foreach line [split [read $stream] "\n"] {
    if { [llength $line] == 5 && [string is double -strict [lindex $line 3]] } {
      set total [expr { $total + [lindex $line 3] }]
    }
  }
  close $stream
  say $report [format "TREE power of tree cells and gates %.3f mW at the typical corner, gates open" [expr { $total * 1e3 }]]
}

say $report "TREE REPORT [expr { $failures ? "FAIL" : "DONE" }]"
close $report
