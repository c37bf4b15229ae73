# Decap goes where supply current switches: around the clock trunk and the
# large tree drivers, along the pin edge of every SRAM, and in the densest
# logic. It is placed before detailed routing, so the router sees it, and
# before the fill cells.
# Hooks are sourced inside a procedure, so the procedures below share these.
global block db occupied decap_masters decap_caps decap_count added
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set decap_caps [dict create]
foreach { name cap } $::env(DECAP_CELLS) {
  if { [$db findMaster $name] == "NULL" } {
    utl::error FLW 1010 "decap cell $name not found"
  }
  dict set decap_caps $name $cap
}
set decap_masters [lsort -command {apply {{a b} {
  expr { [[[ord::get_db] findMaster $b] getWidth] - [[[ord::get_db] findMaster $a] getWidth] }
}}} [dict keys $decap_caps]]

# ROW OCCUPANCY
# Intervals of placed cells, keyed by the bottom edge of their row.
proc read_occupancy {} {
  global block occupied
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_spans { row_box x0 x1 } {
  global occupied
  set y [$row_box yMin]
  set low [expr { max($x0, [$row_box xMin]) }]
  set high [expr { min($x1, [$row_box xMax]) }]
  set spans {}
  if { $low >= $high } {
    return $spans
  }
  set cells {}
  if { [dict exists $occupied $y] } {
    set cells [lsort -integer -index 0 [dict get $occupied $y]]
  }
  set cursor [$row_box xMin]
  foreach cell $cells {
    lassign $cell start end
    if { $start > $cursor } {
      set a [expr { max($cursor, $low) }]
      set b [expr { min($start, $high) }]
      if { $b > $a } {
        lappend spans [list $a $b]
      }
    }
    set cursor [expr { max($cursor, $end) }]
  }
  set a [expr { max($cursor, $low) }]
  if { $high > $a } {
    lappend spans [list $a $high]
  }
  return $spans
}

# WINDOW FILL
# Fills every free span of the rows inside a window with the widest decap
# that fits, on the site grid; what is left goes to the fill cells.
set decap_count 0
set added [dict create]
proc fill_window { region x0 y0 x1 y1 } {
  global block db occupied decap_masters decap_caps decap_count added
  set cap 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] < $y0 || [$row_box yMax] > $y1 } {
      continue
    }
    set site [[$row getSite] getWidth]
    foreach span [free_spans $row_box $x0 $x1] {
      lassign $span a b
      set a [expr { [$row_box xMin] + ($a - [$row_box xMin] + $site - 1) / $site * $site }]
      foreach name $decap_masters {
        set width [[$db findMaster $name] getWidth]
        while { $a + $width <= $b } {
          set inst [odb::dbInst_create $block [$db findMaster $name] "decap_$decap_count"]
          incr decap_count
          $inst setOrient [$row getOrient]
          $inst setLocation $a [$row_box yMin]
          $inst setPlacementStatus PLACED
          dict incr added "$region $name"
          dict lappend occupied [$row_box yMin] [list $a [expr { $a + $width }]]
          set cap [expr { $cap + [dict get $decap_caps $name] }]
          incr a $width
        }
      }
    }
  }
  return $cap
}

# WINDOWS
proc place_windows {} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  # CLOCK DRIVERS
  # Drivers of clock nets with a drive of 8 or more get a window of
  # DECAP_CLOCK_WINDOW_UM on each side and one row above and below.
  set clock_cap 0.0
  set clock_drivers 0
  lassign $::env(DECAP_CLOCK_WINDOW_UM) reach_x reach_rows
  set reach_x [expr { round($reach_x * $dbu) }]
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![regexp {_(buf|inv)_([0-9]+)$} [[$inst getMaster] getName] -> kind drive] || $drive < 8 } {
        continue
      }
      set box [$inst getBBox]
      set height [$box dy]
      set clock_cap [expr { $clock_cap + [fill_window clock [expr { [$box xMin] - $reach_x }] \
        [expr { [$box yMin] - $reach_rows * $height }] [expr { [$box xMax] + $reach_x }] \
        [expr { [$box yMax] + $reach_rows * $height }]] }]
      incr clock_drivers
    }
  }

  # SRAM PIN EDGES
  # A band of DECAP_SRAM_BAND_UM beyond the halo along the edge that faces
  # the logic, over the macro's width.
  set sram_cap 0.0
  set band [expr { round($::env(DECAP_SRAM_BAND_UM) * $dbu) }]
  lassign $::env(MACRO_PLACE_HALO) halo_side halo_pin
  set halo_pin [expr { round($halo_pin * $dbu) }]
  set core [$block getCoreArea]
  set core_middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box yMax] < $core_middle } {
      set y0 [expr { [$box yMax] + $halo_pin }]
      set y1 [expr { $y0 + $band }]
    } else {
      set y1 [expr { [$box yMin] - $halo_pin }]
      set y0 [expr { $y1 - $band }]
    }
    set sram_cap [expr { $sram_cap + [fill_window sram [$box xMin] $y0 [$box xMax] $y1] }]
  }
  return [list $clock_cap $sram_cap $clock_drivers]
}

# DENSEST LOGIC
# The remainder up to DECAP_TOTAL_PF goes into the free sites of the
# densest bins of logic, DECAP_BIN_UM on a side, densest first. The kit's
# insertion by static drop put it into the empty rows of the west strip.
read_occupancy
lassign [place_windows] clock_cap sram_cap clock_drivers
utl::info FLW 1011 [format "decap: %.1f pF beside %d clock drivers" $clock_cap $clock_drivers]
utl::info FLW 1012 [format "decap: %.1f pF along the SRAM pin edges" $sram_cap]

set bin [expr { round($::env(DECAP_BIN_UM) * $dbu) }]
set core [$block getCoreArea]
set logic_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || ![$inst isPlaced] || [string match spare_* [$inst getName]] \
    || [dict exists $decap_caps $name] } {
    continue
  }
  set box [$inst getBBox]
  set key [list [expr { ([$box xCenter] - [$core xMin]) / $bin }] [expr { ([$box yCenter] - [$core yMin]) / $bin }]]
  dict incr logic_area $key [expr { [$box dx] * [$box dy] }]
}
set logic_cap 0.0
set logic_bins 0
set remainder [expr { $::env(DECAP_TOTAL_PF) - $clock_cap - $sram_cap }]
foreach entry [lsort -integer -decreasing -index 1 [lmap { key area } $logic_area { list $key $area }]] {
  if { $logic_cap >= $remainder } {
    break
  }
  lassign [lindex $entry 0] column row
  set x0 [expr { [$core xMin] + $column * $bin }]
  set y0 [expr { [$core yMin] + $row * $bin }]
  set logic_cap [expr { $logic_cap + [fill_window logic $x0 $y0 [expr { $x0 + $bin }] [expr { $y0 + $bin }]] }]
  incr logic_bins
}
utl::info FLW 1013 [format "decap: %.1f pF in the %d densest bins of logic" $logic_cap $logic_bins]
global_connect

set total_cap [expr { $clock_cap + $sram_cap + $logic_cap }]
set report [open $::env(REPORTS_DIR)/decap.txt w]
puts $report "# region cell count"
dict for { key count } $added {
  puts $report "$key $count"
}
puts $report [format "total_pf %.1f clock_pf %.1f sram_pf %.1f logic_pf %.1f logic_bins %d" \
  $total_cap $clock_cap $sram_cap $logic_cap $logic_bins]
close $report
