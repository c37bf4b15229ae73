# OUTLINE
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]

# PORT GROUPS
proc ports_matching { block patterns } {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Hooks run inside a procedure, so the pin order is kept in a global.
proc place_edge { block edge names from to } {
  set die [$block getDieArea]
  set die_width [ord::dbu_to_microns [$die xMax]]
  set die_top [ord::dbu_to_microns [$die yMax]]
  set count [llength $names]
  if { $count == 0 } {
    utl::error FLW 920 "no ports for the $edge edge"
  }
  set pitch [expr { ($to - $from) / $count }]
  set index 0
  foreach name $names {
    set along [expr { $from + ($index + 0.5) * $pitch }]
    switch $edge {
      west  { set location [list 0 $along];           set layer $::env(PIN_LAYER_EAST_WEST) }
      east  { set location [list $die_width $along];  set layer $::env(PIN_LAYER_EAST_WEST) }
      south { set location [list $along 0];           set layer $::env(PIN_LAYER_NORTH_SOUTH) }
      north { set location [list $along $die_top];    set layer $::env(PIN_LAYER_NORTH_SOUTH) }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend ::pin_order [list $edge $name]
    incr index
  }
}

set ::pin_order {}

# EAST LOGIC SPAN
# From the east column of sample buffers to the soft-symbol buffers, taken
# from the same settings as the macro placement.
lassign $::env(MACRO_PLACE_HALO) halo_side halo_pin
set sample_master [[ord::get_db] findMaster $::env(SAMPLE_SRAM)]
set soft_master [[ord::get_db] findMaster $::env(SOFT_SRAM)]
set east_logic_from [expr { $::env(WEST_STRIP_UM) + 2 * [ord::dbu_to_microns [$sample_master getWidth]] \
  + $::env(SRAM_CHANNEL_UM) + $halo_side }]
set east_logic_to [expr { $core_urx - 2 * [ord::dbu_to_microns [$soft_master getWidth]] \
  - $::env(SRAM_CHANNEL_UM) - $halo_side }]
lassign $::env(PORT_BAND_UM) band_from band_to

# WEST EDGE
place_edge $block west [ports_matching $block {smp_*}] $band_from $band_to

# EAST EDGE
place_edge $block east [ports_matching $block {sym_* llr_*}] $band_from $band_to

# NORTH EDGE
place_edge $block north [ports_matching $block {desc_*}] $east_logic_from $east_logic_to

# SOUTH EDGE
# Clocks and resets come first at the west end, next to the chip's root
# buffer, and the test pins follow them.
set clock_names [concat [ports_matching $block {*_clk}] [ports_matching $block {*_rst_n}]]
set test_names [concat [ports_matching $block {scan_en test_mode}] \
  [ports_matching $block {scan_in*}] [ports_matching $block {scan_out*}]]
place_edge $block south [concat $clock_names $test_names] $core_llx $::env(WEST_STRIP_UM)
place_edge $block south [ports_matching $block {est_*}] $east_logic_from $east_logic_to

# UNPLACED PORTS
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 921 "port [$bterm getName] has no edge"
  }
}

# PIN ORDER FILE
set out [open $::env(PIN_ORDER_FILE) w]
puts $out "# edge port x_um y_um layer"
foreach entry $::pin_order {
  lassign $entry edge name
  set bterm [$block findBTerm $name]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  puts $out [format "%s %s %.3f %.3f %s" $edge $name [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] [[$box getTechLayer] getName]]
}
close $out
