# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins. The top joins them from
# TopMetal2, so the block has no ring. Each Metal5 strap lies on a rail of
# its own net. A strap between rails would block the via stacks from the
# rails of the other net up to TopMetal1.
# The rail under each Metal5 strap is joined to it by single cuts at a
# pitch of ten sites. An unsplit via would run the length of the core and
# cut every Metal2 and Metal4 track that crosses it. The strap stays under
# 1.4 um, above which Metal5 asks for two cuts in every via.
set block [ord::get_db_block]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set inverter [[ord::get_db] findMaster sg13g2_inv_1]
set ground_box [lindex [[lindex [[$inverter findMTerm VSS] getMPins] 0] getGeometry] 0]
set ground_first [expr { [$ground_box yMax] < [$inverter getHeight] / 2 }]
set rail_width 0.44
set strap_width 1.2
set strap_rows 20
set power_rail [expr { $ground_first ? 1 : 0 }]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch [expr { $strap_rows * $row_height }] \
  -offset [expr { ($power_rail + 2) * $row_height - $strap_width / 2.0 }] \
  -spacing [expr { ($strap_rows / 2 - 1) * $row_height - $strap_width }] -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 Metal5} -split_cuts {Metal2 4.8 Metal3 4.8 Metal4 4.8}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRIDS
# VDD! only reaches 39 to 47 um in from an SRAM's pin edge, so a regular
# strap pitch can miss it. Each SRAM gets Metal5 straps over the bands of
# its own Metal4 supply pins, read from the placed instance.
set sram_strap_width 4.0
set strap_step [dict create VDD! 10.0 VDDARRAY! 25.0]

proc supply_band { inst pin_name } {
  set low ""
  set high ""
  set transform [$inst getTransform]
  foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] != "Metal4" } {
        continue
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      set y0 [ord::dbu_to_microns [$rect yMin]]
      set y1 [ord::dbu_to_microns [$rect yMax]]
      if { $low == "" || $y0 < $low } { set low $y0 }
      if { $high == "" || $y1 > $high } { set high $y1 }
    }
  }
  if { $low == "" } {
    utl::error FLW 950 "[$inst getName] has no Metal4 shape on $pin_name"
  }
  return [list $low $high]
}

foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set grid "sram_[regsub -all {[^A-Za-z0-9]} $name _]"
  # The instance list is read as a pattern, so the name is anchored and escaped.
  define_pdn_grid -macro -name $grid -instances "^[string map {. \\. \[ \\\[ \] \\\]} $name]\$" -grid_over_boundary \
    -voltage_domains CORE -halo {0 0 0 0}
  set bottom [ord::dbu_to_microns [[$inst getBBox] yMin]]

  # Within each powered band, VDD and VSS straps alternate one step apart,
  # starting one step in from the band's ends. VSS! runs the full height.
  foreach pin_name {VDD! VDDARRAY!} {
    lassign [supply_band $inst $pin_name] low high
    set step [dict get $strap_step $pin_name]
    set net VDD
    for { set y [expr { $low + $step }] } { $y + $step <= $high } \
      { set y [expr { $y + $step }] } {
      add_pdn_stripe -grid $grid -layer Metal5 -width $sram_strap_width -nets $net \
        -offset [expr { $y - $bottom - $sram_strap_width / 2.0 }] -pitch 1000 -number_of_straps 1
      set net [expr { $net == "VDD" ? "VSS" : "VDD" }]
    }
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
