# Spare cells for a metal-only change. The base revision creates them before
# global placement, ahead of the scan stitch, so that the scan-inserted
# netlist carries them into the reduced revision, which only places them.
# Every cluster sits on a fixed row position, inputs tied low and outputs
# open. The flop is held in reset and stays out of the scan chains. Its
# clock pin is on core_clk, because the timer fails a register without a
# clock, and an ECO then needs no new clock wire.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLUSTER CONTENTS
# Each entry: name, master, tie group. Tie groups stay within the fanout
# limit of 8.
set cluster_cells {
  nand2_0 sg13g2_nand2_1 0
  nand2_1 sg13g2_nand2_1 0
  nor2_0  sg13g2_nor2_1  0
  nor2_1  sg13g2_nor2_1  0
  inv_0   sg13g2_inv_1   1
  inv_1   sg13g2_inv_2   1
  mux2_0  sg13g2_mux2_1  1
  ao21_0  sg13g2_a21o_1  1
  buf_0   sg13g2_buf_2   2
  flop_0  sg13g2_sdfrbp_1 2
}
set tie_master [$db findMaster sg13g2_tielo]

proc spare_name { cluster cell } {
  return [format "spare_%02d_%s" $cluster $cell]
}

# CREATE OR FIND
set clusters {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_([0-9]+)_} [$inst getName] -> index] } {
    dict set clusters [scan $index %d] 1
  }
}
set cluster_count [llength [dict keys $clusters]]

if { $cluster_count == 0 } {
  if { $::env(REVISION) != "base" } {
    utl::error FLW 1000 "the netlist has no spare cells; only the base revision creates them"
  }
  set cluster_count $::env(SPARE_CLUSTERS)
  set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
  for { set cluster 0 } { $cluster < $cluster_count } { incr cluster } {
    set tie_nets {}
    foreach group {0 1 2} {
      set tie [odb::dbInst_create $block $tie_master [spare_name $cluster tie_$group]]
      set net [odb::dbNet_create $block [spare_name $cluster low_$group]]
      [$tie findITerm L_LO] connect $net
      lappend tie_nets $net
    }
    foreach { cell master_name group } $cluster_cells {
      set master [$db findMaster $master_name]
      if { $master == "NULL" } {
        utl::error FLW 1001 "spare master $master_name not found"
      }
      set inst [odb::dbInst_create $block $master [spare_name $cluster $cell]]
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] == "CLOCK" || [$mterm getName] == "CLK" } {
          [$inst findITerm [$mterm getName]] connect $clock_net
        } elseif { [$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT" } {
          [$inst findITerm [$mterm getName]] connect [lindex $tie_nets $group]
        }
      }
    }
  }
  utl::info FLW 1002 "spare cells: created $cluster_count clusters"
} else {
  utl::info FLW 1003 "spare cells: found $cluster_count clusters"
}

# PROTECTION
# Repair and buffer removal leave the gates and ties alone. The flop is left
# free, because a dont_touch flop stops the clock tree builder.
set spares {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    lappend spares $inst
    $inst setDoNotTouch [expr { ![[$inst getMaster] isSequential] }]
  }
}
foreach net [$block getNets] {
  if { [string match spare_*_low_* [$net getName]] } {
    $net setDoNotTouch 1
  }
}
global_connect

# FREE ROW SPANS
set cluster_width [expr { 3 * [$tie_master getWidth] }]
foreach { cell master_name group } $cluster_cells {
  incr cluster_width [[$db findMaster $master_name] getWidth]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box dx] >= $cluster_width } {
    lappend rows $row
  }
}

proc row_at { rows x y width } {
  foreach row $rows {
    set box [$row getBBox]
    if { $y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x + $width <= [$box xMax] } {
      return $row
    }
  }
  return ""
}

# CLUSTER SITES
# A square grid over the core, coarsened until the points that land on rows
# number at least the clusters, then thinned evenly to exactly that many.
set core [$block getCoreArea]
set points {}
for { set step [expr { [$core dx] / 4 }] } { $step > 20 * $dbu } { set step [expr { $step * 95 / 100 }] } {
  set points {}
  for { set y [expr { [$core yMin] + $step / 2 }] } { $y < [$core yMax] } { incr y $step } {
    for { set x [expr { [$core xMin] + $step / 2 }] } { $x + $cluster_width < [$core xMax] } { incr x $step } {
      set row [row_at $rows $x $y $cluster_width]
      if { $row != "" } {
        lappend points [list $x $row]
      }
    }
  }
  if { [llength $points] >= $cluster_count } {
    break
  }
}
if { [llength $points] < $cluster_count } {
  utl::error FLW 1004 "room for [llength $points] spare clusters, $cluster_count needed"
}
set chosen {}
for { set index 0 } { $index < $cluster_count } { incr index } {
  lappend chosen [lindex $points [expr { $index * [llength $points] / $cluster_count }]]
}

# PLACEMENT
# Cells go side by side from the point, on the site grid, and are fixed so
# that placement and repair work around them.
set site_width [[[lindex $rows 0] getSite] getWidth]
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report "# cluster x_um y_um, lower left corner of its first cell"
for { set cluster 0 } { $cluster < $cluster_count } { incr cluster } {
  lassign [lindex $chosen $cluster] x row
  set row_box [$row getBBox]
  set x [expr { [$row_box xMin] + ($x - [$row_box xMin]) / $site_width * $site_width }]
  puts $report [format "%d %.2f %.2f" $cluster [ord::dbu_to_microns $x] [ord::dbu_to_microns [$row_box yMin]]]
  set names {}
  foreach group {0 1 2} {
    lappend names [spare_name $cluster tie_$group]
  }
  foreach { cell master group } $cluster_cells {
    lappend names [spare_name $cluster $cell]
  }
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 1005 "spare cell $name is missing"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
}
close $report
utl::info FLW 1006 "spare cells: [llength $spares] cells in $cluster_count clusters of [ord::dbu_to_microns $cluster_width] um"
