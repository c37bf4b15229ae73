# TYPICAL CORNER
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ESTIMATE_DB)

# CONSTRAINTS
# The SDC sets propagated clocks only once it is told the tree exists.
set tree_built [expr { $::env(ESTIMATE_TREE) == 1 }]
if { $tree_built } {
  set ::clock_tree_built 1
}
read_sdc $::env(ESTIMATE_SDC)
if { $tree_built } {
  set_propagated_clock [all_clocks]
}

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ACTIVITY
read_saif -scope $::env(ESTIMATE_SCOPE) $::env(ESTIMATE_ACTIVITY)
report_activity_annotation

# PINS BY SOURCE OF ACTIVITY
# The origin is that of the activity the power is computed with. The timer
# gives the pins of an ungated clock the activity of the clock definition
# in place of the file's, so those count apart.
set origins [dict create]
set pins 0
foreach net [get_nets *] {
  foreach pin [get_pins -quiet -of_objects $net] {
    dict incr origins [lindex [get_property $pin activity] 2]
    incr pins
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  dict incr origins [lindex [get_property $port activity] 2]
  incr pins
}
set summary [open $::env(ESTIMATE_WORK)/pins.txt w]
puts $summary "pins $pins"
dict for { origin count } $origins {
  puts $summary "origin $origin $count"
}
close $summary

# POWER
report_power -digits 6
report_power -digits 6 > $::env(ESTIMATE_WORK)/groups.txt
report_power -instances [get_cells *] -digits 6 > $::env(ESTIMATE_WORK)/instances.txt

# CLOCK TREE CELLS
set block [ord::get_db_block]
set clock_cells [open $::env(ESTIMATE_WORK)/clock_cells.txt w]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] == "CLOCK" } {
      puts $clock_cells [$inst getName]
      break
    }
  }
}
close $clock_cells
