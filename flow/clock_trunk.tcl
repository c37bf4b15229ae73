set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
if { $trunk_master == "NULL" } {
  utl::error FLW 970 "trunk cell $::env(CLOCK_TRUNK_CELL) not found"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ENTRY
set port [$block findBTerm $::env(CLOCK_TRUNK_PORT)]
if { $port == "NULL" } {
  utl::error FLW 971 "clock port $::env(CLOCK_TRUNK_PORT) not found"
}
set port_net [$port getNet]
lassign [$port getFirstPinLocation] placed entry_x entry_y
if { !$placed } {
  utl::error FLW 975 "clock port $::env(CLOCK_TRUNK_PORT) has no pin"
}
set loads [$port_net getITerms]

# SINK CENTROID
set sum_x 0.0
foreach iterm $loads {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
  set sum_x [expr { $sum_x + $x }]
}
set centroid_x [expr { round($sum_x / [llength $loads]) }]

# MIDDLE OF THE CENTRAL BAND
# Halfway between the top of the south row of sample buffers and the
# bottom of the north row, read from the placed macros.
set band_low ""
set band_high ""
set core [$block getCoreArea]
set core_middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(SAMPLE_SRAM) } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMax] < $core_middle } {
    if { $band_low == "" || [$box yMax] > $band_low } { set band_low [$box yMax] }
  } else {
    if { $band_high == "" || [$box yMin] < $band_high } { set band_high [$box yMin] }
  }
}
if { $band_low == "" || $band_high == "" } {
  utl::error FLW 972 "no sample buffers above and below the central band"
}
set band_y [expr { ($band_low + $band_high) / 2 }]
set strip_x [ord::microns_to_dbu [expr { $::env(WEST_STRIP_UM) / 2.0 }]]

# TRUNK PATH
# North from the entry through the west strip, then east along the middle
# of the band to the centroid of the sinks. Buffers stand at equal steps
# along the path, the last one at the centroid.
set corners [list [list $entry_x $entry_y] [list $strip_x $entry_y] [list $strip_x $band_y] \
  [list $centroid_x $band_y]]
set length 0
for { set i 1 } { $i < [llength $corners] } { incr i } {
  lassign [lindex $corners [expr { $i - 1 }]] x0 y0
  lassign [lindex $corners $i] x1 y1
  set length [expr { $length + abs($x1 - $x0) + abs($y1 - $y0) }]
}
set step [ord::microns_to_dbu $::env(CLOCK_TRUNK_STEP_UM)]
set stages [expr { max(1, int(ceil(double($length) / $step))) }]
set step [expr { double($length) / $stages }]

proc point_along { corners distance } {
  for { set i 1 } { $i < [llength $corners] } { incr i } {
    lassign [lindex $corners [expr { $i - 1 }]] x0 y0
    lassign [lindex $corners $i] x1 y1
    set leg [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    if { $distance <= $leg || $i == [llength $corners] - 1 } {
      set share [expr { $leg == 0 ? 0.0 : min(1.0, double($distance) / $leg) }]
      return [list [expr { round($x0 + ($x1 - $x0) * $share) }] [expr { round($y0 + ($y1 - $y0) * $share) }]]
    }
    set distance [expr { $distance - $leg }]
  }
}

# BUFFERS
# The loads move from the port net to the tap net behind the last buffer.
create_ndr -name CLOCK_TRUNK -width *2 -spacing *2
set tap_net [odb::dbNet_create $block "clock_trunk_tap"]
$tap_net setSigType CLOCK
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $tap_net
}

set driver_net $port_net
set trunk_nets [list $port_net]
for { set stage 1 } { $stage <= $stages } { incr stage } {
  set buffer [odb::dbInst_create $block $trunk_master "clock_trunk_$stage"]
  lassign [point_along $corners [expr { $stage * $step }]] x y
  set x [expr { max([$core xMin], min([$core xMax] - [$trunk_master getWidth], $x)) }]
  set y [expr { max([$core yMin], min([$core yMax] - $row_height, $y)) }]
  $buffer setLocation [expr { $x - $x % $site_width }] [expr { $y - $y % $row_height }]
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      set input $iterm
    } elseif { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  $input connect $driver_net
  if { $stage == $stages } {
    set driver_net $tap_net
  } else {
    set driver_net [odb::dbNet_create $block "clock_trunk_net_$stage"]
    $driver_net setSigType CLOCK
    lappend trunk_nets $driver_net
  }
  $output connect $driver_net
}
global_connect
detailed_placement
foreach net $trunk_nets {
  assign_ndr -ndr CLOCK_TRUNK -net [$net getName]
}
for { set stage 1 } { $stage <= $stages } { incr stage } {
  set_dont_touch [get_cells clock_trunk_$stage]
}
utl::info FLW 973 [format "core_clk trunk: %d buffers over %.0f um, tap at (%.1f %.1f) um" $stages \
  [ord::dbu_to_microns $length] [ord::dbu_to_microns $centroid_x] [ord::dbu_to_microns $band_y]]

# TREES BEHIND THE CLOCK GATES
# Given a list of nets, the tree builder builds on those alone and does not
# balance a gated branch against the rest. In the separate style the gated
# trees are therefore built first, so that the main trees count their delay
# behind each gate. In the together style the flow's call builds from the
# clock ports through the trunk and every gate, so that gated sinks, free
# sinks and SRAM clock pins are balanced against each other.
set gated_nets {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(CLOCK_GATE_CELL) } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if { $gated != "NULL" } {
    lappend gated_nets [$gated getName]
  }
}
if { $::env(CLOCK_GATED_TREES) == "separate" } {
  clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated_nets

  # The later call marks only its own trees as clock trees, so the repairs
  # would take the gated trees' buffers for data buffers and remove them.
  # Every buffer behind a gate is therefore kept as built.
  set pending $gated_nets
  set kept 0
  while { [llength $pending] > 0 } {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pending [[$output getNet] getName]
        }
      }
      set_dont_touch [get_cells [list [$inst getName]]]
      incr kept
    }
  }
  utl::info FLW 974 "$kept clock buffers behind the gates kept as built"
}

# MAIN TREES
# The flow's own call builds below the tap and from the other clock ports.
set tree_nets [list [$tap_net getName]]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set source_port [$block findBTerm [get_full_name $source]]
    if { $source_port != "NULL" && $source_port != $port } {
      lappend tree_nets [[$source_port getNet] getName]
    }
  }
}
if { $::env(CLOCK_GATED_TREES) == "separate" } {
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
}

# EARLY READ CLOCKS
# The read clock pins move after the tree is built, so the tree is built
# here and the flow's own call keeps it.
if { [env_var_exists_and_non_empty READ_CLOCKS_TCL] } {
  clock_tree_synthesis {*}$::env(CTS_ARGS)
  read_clocks_early
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -keep_tree"
}
