# LIBRARIES
set start [clock milliseconds]
read_lef $::env(TECH_LEF)

# The grid generator makes no strap at all over an instance that
# obstructs the strap's layer anywhere, so the session reads a copy of the
# abstract without its TopMetal2 obstructions. Each strap must then keep
# out of them, which shows that the chip grid fits the channels of the
# block's TopMetal2 fill.
set stream [open $::env(TRIAL_LEF)]
set lines [split [read $stream] "\n"]
close $stream
set held {}
set kept {}
set layer ""
foreach line $lines {
  if { [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] } {
    if { $layer == "TopMetal2" } {
      continue
    }
  } elseif { [regexp {^\s*(OBS|END|PIN|PORT)\M} $line] } {
    set layer ""
  }
  if { $layer == "TopMetal2" } {
    if { ![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1] } {
      utl::error FLW 1022 "cannot read the TopMetal2 obstruction line '$line'"
    }
    lappend held [list $x0 $y0 $x1 $y1]
    continue
  }
  lappend kept $line
}
set stream [open $::env(TRIAL_DIR)/abstract_without_topmetal2.lef w]
puts -nonewline $stream [join $kept "\n"]
close $stream
read_lef $::env(TRIAL_DIR)/abstract_without_topmetal2.lef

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

# The chip grid that the block requires: one VDD and one VSS strap in each
# pitch, in the channels that the block's TopMetal2 fill leaves free.
set strap_width $::env(CHIP_STRAP_WIDTH_UM)
set strap_pitch $::env(CHIP_STRAP_PITCH_UM)
set half_pitch [expr { $strap_pitch / 2 }]
set first [expr { $margin + $::env(CHIP_STRAP_OFFSET_UM) - $strap_width / 2 }]

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -spacing [expr { $half_pitch - $strap_width }] -offset $first -starts_with POWER
define_pdn_grid -macro -name block -instances {^u_tsync$} -starts_with POWER -halo {0 0 0 0}
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen
set origin [[$block findInst u_tsync] getLocation]
set overlaps 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] || [[$sbox getTechLayer] getName] != "TopMetal2" } {
        continue
      }
      foreach rect $held {
        lassign [lmap value $rect { $block micronsToDbu $value }] x0 y0 x1 y1
        set x0 [expr { $x0 + [lindex $origin 0] }]
        set x1 [expr { $x1 + [lindex $origin 0] }]
        set y0 [expr { $y0 + [lindex $origin 1] }]
        set y1 [expr { $y1 + [lindex $origin 1] }]
        if { [$sbox xMin] < $x1 && [$sbox xMax] > $x0 && [$sbox yMin] < $y1 && [$sbox yMax] > $y0 } {
          incr overlaps
        }
      }
    }
  }
}
if { [llength $held] == 0 || $overlaps > 0 } {
  utl::error FLW 1020 "[llength $held] TopMetal2 obstructions of the block, $overlaps supply strap pieces over them"
}
utl::info FLW 1021 "supply straps clear of the block's [llength $held] TopMetal2 obstructions"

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
