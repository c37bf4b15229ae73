# LIBRARIES
set start [clock milliseconds]
read_lef $::env(TECH_LEF)
read_lef $::env(TRIAL_LEF)

set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster tsync]
if { $master == "NULL" || ![$master isBlock] } {
  utl::error FLW 1030 "$::env(TRIAL_LEF) holds no block named tsync"
}

set report [open $::env(TRIAL_REPORT) w]
puts $report "abstract $::env(TRIAL_LEF)"

# TOP DESIGN
# The margin is a whole number of Metal2 and Metal3 pitches (0.42 and
# 0.48 um), so the block's edge pins stay on the top's tracks. The core is
# the whole die, so the supply straps run from edge to edge.
set margin 60.48
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip tsync_top]
$block setDefUnits [$tech getDbUnitsPerMicron]
set margin_dbu [$block micronsToDbu $margin]
set block_width [$master getWidth]
set block_height [$master getHeight]
set die_width [expr { $block_width + 2 * $margin_dbu }]
set die_height [expr { $block_height + 2 * $margin_dbu }]
set outline [odb::Rect]
$outline init 0 0 $die_width $die_height
$block setDieArea $outline
$block setCoreArea $outline
source $::env(MAKE_TRACKS)
puts $report [format "die %.2f %.2f margin %.2f" [ord::dbu_to_microns $die_width] \
  [ord::dbu_to_microns $die_height] $margin]

# BLOCK
set inst [odb::dbInst_create $block $master u_tsync]
$inst setOrient R0
$inst setLocation $margin_dbu $margin_dbu
$inst setPlacementStatus FIRM   ;# FIXED in DEF

# EDGE PORTS
# Each signal pin gets a port of its own name on the die edge that faces
# it, on the pin's layer and of the pin's size, so every route crosses the
# margin and enters the pin from outside the outline. A pin off the outline
# is still given a port on its nearest edge, so that the route shows it.
proc nearest_edge { box width height } {
  set distances [list \
    [list west [$box xMin]] \
    [list east [expr { $width - [$box xMax] }]] \
    [list south [$box yMin]] \
    [list north [expr { $height - [$box yMax] }]]]
  return [lindex [lsort -integer -index 1 $distances] 0]
}

set edge_count [dict create west 0 east 0 south 0 north 0]
set ports 0
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] != "SIGNAL" } {
    continue
  }
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if { [llength $boxes] != 1 } {
    utl::error FLW 1031 "pin $name has [llength $boxes] shapes where one was expected"
  }
  set box [lindex $boxes 0]
  lassign [nearest_edge $box $block_width $block_height] edge distance
  if { $distance != 0 } {
    utl::warn FLW 1032 "pin $name lies [ord::dbu_to_microns $distance] um inside the $edge edge"
    puts $report "pin off the outline $name $edge [ord::dbu_to_microns $distance]"
  }

  set net [odb::dbNet_create $block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [$mterm getIoType]
  [$inst findITerm $name] connect $net

  set width [expr { [$box xMax] - [$box xMin] }]
  set height [expr { [$box yMax] - [$box yMin] }]
  set x [expr { [$box xMin] + $margin_dbu }]
  set y [expr { [$box yMin] + $margin_dbu }]
  switch $edge {
    west  { set x 0 }
    east  { set x [expr { $die_width - $width }] }
    south { set y 0 }
    north { set y [expr { $die_height - $height }] }
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$box getTechLayer] $x $y [expr { $x + $width }] [expr { $y + $height }]
  $bpin setPlacementStatus FIRM
  dict incr edge_count $edge
  incr ports
}
puts $report "ports $ports [join $edge_count]"

# SUPPLY STRAPS
add_global_connection -net VDD -inst_pattern {^u_tsync$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^u_tsync$} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# One VDD and one VSS strap in each pitch, the set centred over the length
# of the block's TopMetal1 straps so that every strap crosses all of them.
set strap_width 10.0
set strap_pitch 151.2
set half_pitch [expr { $strap_pitch / 2 }]
set low ""
set high ""
foreach mpin [[$master findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if { $low == "" || [$box yMin] < $low } { set low [$box yMin] }
    if { $high == "" || [$box yMax] > $high } { set high [$box yMax] }
  }
}
set free [expr { [ord::dbu_to_microns [expr { $high - $low }]] - $strap_width }]
set steps [expr { int(floor($free / $half_pitch)) }]
set first [expr { $margin + [ord::dbu_to_microns $low] + $strap_width / 2 + ($free - $steps * $half_pitch) / 2 }]

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -spacing [expr { $half_pitch - $strap_width }] -offset $first -starts_with POWER
define_pdn_grid -macro -name block -instances {^u_tsync$} -starts_with POWER -halo {0 0 0 0}
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen

# ROUTING
# Signals stay on Metal1 to Metal5, below the supply straps. Congestion is
# let through to the detailed router, so that a pin it cannot reach shows
# up as a fault on its own net.
set_routing_layers -signal Metal1-Metal5
global_route -guide_file $::env(TRIAL_DIR)/route.guide -allow_congestion -verbose
detailed_route -output_drc $::env(TRIAL_DIR)/route_drc.rpt -verbose 1

if { [info exists ::env(TRIAL_HOOK)] && $::env(TRIAL_HOOK) != "" } {
  source $::env(TRIAL_HOOK)
}

puts $report "antenna violations [check_antennas -report_file $::env(TRIAL_DIR)/antennas.rpt]"

# RESULTS
write_def $::env(TRIAL_DIR)/trial_top.def
write_db $::env(TRIAL_DIR)/trial_top.odb
puts $report [format "finished in %.1f s" [expr { ([clock milliseconds] - $start) / 1000.0 }]]
close $report
