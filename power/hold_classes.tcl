# CORNER
# The fast session classes the hold buffers and endpoints, the typical one
# prices the buffers that the fast session listed.
set corner $::env(HOLD_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HOLD_DATABASE)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(HOLD_CONSTRAINTS)
if { $::env(HOLD_FLOW_MARGINS) != "" } {
  source $::env(HOLD_FLOW_MARGINS)
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if { $::env(HOLD_PARASITICS) != "" } {
  read_spef $::env(HOLD_PARASITICS)
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# HOLD BUFFERS
# Hold repair names its cells hold<N>, and later steps resize them under
# the same name.
set hold_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    lappend hold_cells [$inst getName]
  }
}
if { [llength $hold_cells] == 0 } {
  utl::error FLW 1320 "no hold buffer in $::env(HOLD_DATABASE)"
}

set work $::env(HOLD_WORK)
set tag $::env(HOLD_TAG)

if { $corner == "typ" } {
  # POWER
  read_saif -scope $::env(HOLD_SCOPE) $::env(HOLD_PIN_ACTIVITY)
  report_power -instances [get_cells $hold_cells] -digits 6 > $work/power_$tag.txt
  exit
}

# ENDPOINT CLASSES
# Classes follow the capture pin. Data pins of registers go by the start of
# their path, and SRAM pins by macro and pin name without the bus index.
set sram_kinds [dict create $::env(SAMPLE_SRAM) sample $::env(SOFT_SRAM) soft]
set gate_cell $::env(CLOCK_GATE_CELL)

proc class_of { endpoint startpoint } {
  global sram_kinds gate_cell
  if { [get_property $endpoint is_port] } {
    return port_out
  }
  set master [get_property [get_property $endpoint instance] ref_name]
  set pin [regsub {\[.*} [get_property $endpoint lib_pin_name] {}]
  if { [dict exists $sram_kinds $master] } {
    return "[dict get $sram_kinds $master]_$pin"
  }
  if { $master == $gate_cell } {
    return [expr { $pin == "SCE" ? "scan_enable" : "gate_enable" }]
  }
  switch $pin {
    SCD { return scan_shift }
    SCE { return scan_enable }
    RESET_B { return reset }
  }
  if { [get_property $startpoint is_port] } {
    return port_in
  }
  set start_master [get_property [get_property $startpoint instance] ref_name]
  if { [dict exists $sram_kinds $start_master] } {
    return sram_read
  }
  return reg_to_reg
}

set endpoints [open $work/endpoints_$tag.txt w]
set hold_paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
foreach path $hold_paths {
  set endpoint [get_property $path endpoint]
  puts $endpoints [format "%s %s %.4f" [get_full_name $endpoint] \
    [class_of $endpoint [get_property $path startpoint]] [get_property $path slack]]
}
close $endpoints

# BUFFER CLASSES
# A buffer serves the class of the worst hold path through its output.
set buffers [open $work/buffers_$tag.txt w]
foreach name $hold_cells {
  set cell [get_cells $name]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set paths [find_timing_paths -path_delay min -through $output]
  set master [get_property $cell ref_name]
  if { [llength $paths] == 0 } {
    puts $buffers "$name $master untimed -"
    continue
  }
  set path [lindex $paths 0]
  puts $buffers [format "%s %s %s %.4f" $name $master \
    [class_of [get_property $path endpoint] [get_property $path startpoint]] [get_property $path slack]]
}
close $buffers
utl::info FLW 1321 "[llength $hold_cells] hold buffers and [llength $hold_paths] hold endpoints at the $corner corner"
