# GRID AND OUTLINE
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set row [lindex [$block getRows] 0]
set site_width [ord::dbu_to_microns [[$row getSite] getWidth]]
set row_height [ord::dbu_to_microns [[$row getSite] getHeight]]

proc snap_down { value origin pitch } {
  return [expr { $origin + floor(($value - $origin) / $pitch + 1e-9) * $pitch }]
}

proc macro_by_name { block master pattern } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master && [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 910 "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# SAMPLE BUFFERS
# Two columns of two between the west strip and the east logic. The south
# row is mirrored so that its pins face north, and the north row keeps R0 so
# that its pins face south; both pin edges face the central band.
set sample_master [[ord::get_db] findMaster $::env(SAMPLE_SRAM)]
set sample_width [ord::dbu_to_microns [$sample_master getWidth]]
set sample_height [ord::dbu_to_microns [$sample_master getHeight]]
set west_x [snap_down [expr { $::env(WEST_STRIP_UM) + $site_width - 1e-6 }] $core_llx $site_width]
set east_x [snap_down [expr { $west_x + $sample_width + $::env(SRAM_CHANNEL_UM) }] $core_llx $site_width]
set south_y $core_lly
set north_y [snap_down [expr { $core_ury - $sample_height }] $core_lly $row_height]

set sample_sites [list \
  0 $west_x $south_y MX \
  1 $east_x $south_y MX \
  2 $west_x $north_y R0 \
  3 $east_x $north_y R0]

foreach { index x y orient } $sample_sites {
  set inst [macro_by_name $block $::env(SAMPLE_SRAM) "^u_sbuf${index}\[./\]"]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# SOFT-SYMBOL BUFFERS
# At the east end, two flush with each core edge, pins towards the centre.
set soft_master [[ord::get_db] findMaster $::env(SOFT_SRAM)]
set soft_width [ord::dbu_to_microns [$soft_master getWidth]]
set soft_height [ord::dbu_to_microns [$soft_master getHeight]]
set soft_east_x [snap_down [expr { $core_urx - $soft_width }] $core_llx $site_width]
set soft_west_x [snap_down [expr { $soft_east_x - $::env(SRAM_CHANNEL_UM) - $soft_width }] $core_llx $site_width]
set soft_north_y [snap_down [expr { $core_ury - $soft_height }] $core_lly $row_height]

set soft_sites [list \
  0 $soft_west_x $soft_north_y R0 \
  1 $soft_east_x $soft_north_y R0 \
  2 $soft_west_x $core_lly MX \
  3 $soft_east_x $core_lly MX]

foreach { index x y orient } $soft_sites {
  set inst [macro_by_name $block $::env(SOFT_SRAM) "^u_softbuf${index}\[./\]"]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}

# KEEP-OUTS
# A halo on every macro side that faces logic, wider at the ends than at
# the pin edge, where the capture registers must sit close. With the side
# halo at half the channel width, the channels between macros stay empty.
lassign $::env(MACRO_PLACE_HALO) halo_side halo_pin
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set llx [expr { max($core_llx, [ord::dbu_to_microns [$box xMin]] - $halo_side) }]
  set urx [expr { min($core_urx, [ord::dbu_to_microns [$box xMax]] + $halo_side) }]
  set lly [expr { max($core_lly, [ord::dbu_to_microns [$box yMin]] - $halo_pin) }]
  set ury [expr { min($core_ury, [ord::dbu_to_microns [$box yMax]] + $halo_pin) }]
  create_blockage -region [list $llx $lly $urx $ury]
}
