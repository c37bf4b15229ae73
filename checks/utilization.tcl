# DATABASE
set database $::env(UTIL_DB)
if { [file extension $database] == ".def" } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open $::env(UTIL_REPORT) w]

proc say { report text } {
  puts $report $text
  puts $text
}

proc area_um2 { box micron } {
  return [expr { double([$box dx]) * [$box dy] / $micron / $micron }]
}

# AREAS
# Fill and decap cells are spacers in the kit's LEF. They are left out by
# class and by name, so a decap cell of another class is not counted either.
set core_area [area_um2 [$block getCoreArea] $micron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set spacers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $micron / $micron }]
  if { [$master isBlock] } {
    incr macros
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] == "CORE_SPACER" || [regexp -nocase {fill|decap} [$master getName]] } {
    incr spacers
  } else {
    incr cells
    set cell_area [expr { $cell_area + $area }]
  }
}

# VERDICT
set target $::env(UTIL_TARGET_PCT)
set tolerance $::env(UTIL_TOLERANCE_PCT)
set failures 0
say $report [format "core %.0f um2, die %.0f um2" $core_area [area_um2 [$block getDieArea] $micron]]
say $report [format "standard cells %d, %.0f um2" $cells $cell_area]
say $report [format "macros %d, %.0f um2" $macros $macro_area]
say $report [format "fill and decap %d, not counted" $spacers]
if { $core_area <= 0 || $cells == 0 } {
  say $report "FAIL the database has no core or no standard cells"
  incr failures
} else {
  set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
  set verdict [expr { abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL" }]
  if { $verdict == "FAIL" } {
    incr failures
  }
  say $report [format "%s utilization %.2f %%, target %.1f %% within %.1f points" \
    $verdict $utilization $target $tolerance]
}
if { $macros != $::env(UTIL_MACROS) } {
  say $report "FAIL $macros macros, $::env(UTIL_MACROS) expected"
  incr failures
}
say $report "UTILIZATION CHECK [expr { $failures ? "FAIL" : "PASS" }]"
close $report
