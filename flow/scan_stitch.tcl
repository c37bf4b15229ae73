set block [ord::get_db_block]

# CLOCK OF A FLOP
# Walks back from the clock pin through clock gates and buffers to a port.
proc clock_port { iterm } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if { $iterm == "NULL" } {
      set iterm [$inst findITerm A]
    }
    if { $iterm == "NULL" } {
      return ""
    }
  }
  return ""
}

# SCAN FLOPS BY CLOCK
# A synchronizer's first stage travels with its second stage, so that its
# output never feeds a foreign flop or a scan output.
# Spare flops keep their tied inputs and stay out of the chains.
set flops {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    continue
  }
  if { [[$inst getMaster] isSequential] && [$inst findITerm SCD] != "NULL" } {
    lappend flops $inst
  }
}
set first_stage {}
foreach inst $flops {
  set name [$inst getName]
  if { [regexp {^(.*)stage1([^/.]*)$} $name -> prefix suffix] } {
    set q_net [[$inst findITerm Q] getNet]
    foreach sink [$q_net getITerms] {
      set other [$sink getInst]
      if { [[$sink getMTerm] getName] == "D" && [string first "${prefix}stage2" [$other getName]] == 0 } {
        dict set first_stage [$other getName] $inst
      }
    }
  }
}

set units [dict create core_clk {} chan_clk {}]
foreach inst $flops {
  set name [$inst getName]
  if { [regexp {stage1[^/.]*$} $name] } {
    set paired 0
    dict for { second first } $first_stage {
      if { $first == $inst } {
        set paired 1
      }
    }
    if { !$paired } {
      utl::error FLW 940 "synchronizer first stage $name has no second stage"
    }
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if { ![dict exists $units $clock] } {
    utl::error FLW 941 "flop $name is clocked from '$clock', not core_clk or chan_clk"
  }
  set members [list $inst]
  if { [dict exists $first_stage $name] } {
    set members [list [dict get $first_stage $name] $inst]
  }
  lassign [$inst getLocation] x y
  dict lappend units $clock [list $x $y $members]
}

# ORDER BY LOCATION
# Chains run in rows of one band height, alternating direction.
proc snake_order { units band } {
  set keyed {}
  foreach unit $units {
    lassign $unit x y members
    set row [expr { int($y / $band) }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $along $members]
  }
  set ordered {}
  foreach unit [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered {*}[lindex $unit 2]
  }
  return $ordered
}

set band [expr { 50 * [$block getDbUnitsPerMicron] }]
set chains [list [snake_order [dict get $units chan_clk] $band]]
set core_units [lsort -integer -index 0 [dict get $units core_clk]]
set core_chains [expr { $::env(SCAN_CHAINS) - 1 }]
set core_count 0
foreach unit $core_units {
  incr core_count [llength [lindex $unit 2]]
}
set slice {}
set slice_count 0
set made 0
foreach unit $core_units {
  lappend slice $unit
  incr slice_count [llength [lindex $unit 2]]
  if { $slice_count * $core_chains >= ($made + 1) * $core_count && $made < $core_chains - 1 } {
    lappend chains [snake_order $slice $band]
    set slice {}
    incr made
  }
}
lappend chains [snake_order $slice $band]

# STITCH
proc net_of_port { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 942 "port $name not found"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc q_net { block inst } {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]__q"]
    $q connect $net
  }
  return $net
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain clock length first last"
set loose_nets {}
set index 0
foreach chain $chains {
  set previous [net_of_port $block "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [q_net $block $inst]
  }
  set last [lindex $chain end]
  if { [regexp {stage1[^/.]*$} [$last getName]] } {
    utl::error FLW 943 "chain $index ends on synchronizer stage [$last getName]"
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  if { $old_net != "NULL" } {
    $scan_out disconnect
    lappend loose_nets $old_net
  }
  $scan_out connect $previous
  set clock [clock_port [[lindex $chain 0] findITerm CLK]]
  puts $report [format "%d %s %d %s %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [$last getName]]
  incr index
}
close $report

# TIE-OFF REMAINS
# The RTL drove scan_out low; whatever drove it and now has no load goes.
while { [llength $loose_nets] > 0 } {
  set net [lindex $loose_nets 0]
  set loose_nets [lrange $loose_nets 1 end]
  set has_sink [expr { [llength [$net getBTerms]] > 0 }]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set has_sink 1
    }
  }
  if { $has_sink } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set used 0
    foreach pin [$inst getITerms] {
      if { [$pin isOutputSignal] && [$pin getNet] != "NULL" && [$pin getNet] != $net } {
        set used 1
      }
    }
    if { $used } {
      continue
    }
    foreach pin [$inst getITerms] {
      set input_net [$pin getNet]
      if { [$pin isInputSignal] && $input_net != "NULL" && [lsearch -exact $loose_nets $input_net] < 0 } {
        lappend loose_nets $input_net
      }
    }
    odb::dbInst_destroy $inst
  }
  if { [llength [$net getITerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

utl::info FLW 944 "scan stitch: [llength $chains] chains, lengths [lmap chain $chains { llength $chain }]"
write_verilog $::env(SCAN_NETLIST)
