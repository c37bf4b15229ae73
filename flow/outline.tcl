# SITE GRID
set block [ord::get_db_block]
set site ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if { $found != "NULL" } {
    set site $found
    break
  }
}
if { $site == "" } {
  utl::error FLW 901 "site $::env(PLACE_SITE) not found"
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# PLACED AREA
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [ord::dbu_to_microns [$master getWidth]] \
      * [ord::dbu_to_microns [$master getHeight]] }]
    incr macro_count
  }
}
set placed_area [expr { $::env(CELL_AREA_UM2) + $macro_area }]

# BASE HEIGHT
# The reduced core (2H - 2m)((1 - s)H - 2m) holds the placed area at the
# target utilization, which gives a quadratic in H.
set margin $::env(CORE_MARGIN)
set keep [expr { 1.0 - $::env(STRIP_FRACTION) }]
set qa [expr { 2.0 * $keep }]
set qb [expr { -2.0 * $margin * (2.0 + $keep) }]
set qc [expr { 4.0 * $margin * $margin - $placed_area / $::env(TARGET_UTILIZATION) }]
set height [expr { (-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa) }]

# SNAP TO ROWS AND SITES
# Margins round up to whole sites and rows. The row count then grows until
# a die of exactly twice its height leaves a whole number of sites.
set margin_x [expr { ceil($margin / $site_width - 1e-9) * $site_width }]
set margin_y [expr { ceil($margin / $row_height - 1e-9) * $row_height }]
set rows [expr { int(ceil(($height - 2.0 * $margin_y) / $row_height - 1e-9)) }]
for { set step 0 } { $step < 8 } { incr step } {
  set die_height [expr { $rows * $row_height + 2.0 * $margin_y }]
  set sites [expr { (2.0 * $die_height - 2.0 * $margin_x) / $site_width }]
  if { abs($sites - round($sites)) < 1e-6 } {
    break
  }
  incr rows
}
if { abs($sites - round($sites)) >= 1e-6 } {
  utl::error FLW 902 "no row count near $height um gives a 2:1 die on the site grid"
}
set die_width [expr { 2.0 * $die_height }]
# The strip is at least its share of the base height, so the reduced die
# edge stays south of it on the row grid.
set strip_rows [expr { int(ceil($::env(STRIP_FRACTION) * $die_height / $row_height - 1e-9)) }]
set strip [expr { $strip_rows * $row_height }]

# REVISION
if { $::env(REVISION) == "reduced" } {
  set die_top [expr { $die_height - $strip }]
} elseif { $::env(REVISION) == "base" } {
  set die_top $die_height
} else {
  utl::error FLW 903 "unknown revision $::env(REVISION)"
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_top]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $die_width - $margin_x }] [expr { $die_top - $margin_y }]]

utl::info FLW 900 [format "outline: A %.0f um2 (%d macros %.0f um2), H %.2f um, base die %.3f x %.3f um, strip %.3f um (%d rows), %s die %s, core %s" \
  $placed_area $macro_count $macro_area $height $die_width $die_height $strip $strip_rows \
  $::env(REVISION) $::env(DIE_AREA) $::env(CORE_AREA)]
