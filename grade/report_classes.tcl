# PATH CLASSES
# The worst path of each class of the speed grade at one corner, in a
# session of that corner alone: setup at the slow corner, hold at the fast
# one. The classes are the sample-buffer reads into their capture
# registers, the Horner steps and the derotator's products and sums, the
# soft-buffer reads, each interface's inputs and outputs, and the clock
# gates' enables; the last lines give the worst endpoints whatever their
# class, and each SRAM clock pin's arrival against its domain's mean.
# The database, constraints and parasitics come from CLASSES_DB,
# CLASSES_SDC and CLASSES_SPEF (the placement's or global route's
# estimate when CLASSES_SPEF is empty).
set corner $::env(CLASSES_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CLASSES_DB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CLASSES_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if { $::env(CLASSES_SPEF) != "" } {
  read_spef $::env(CLASSES_SPEF)
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set delay [expr { $corner == "slow" ? "max" : "min" }]
set check [expr { $corner == "slow" ? "setup" : "hold" }]
set report [open $::env(CLASSES_REPORT) w]

proc say { line } {
  global report
  puts $report $line
  puts $line
}

# $(1) class name, then the options of find_timing_paths that select it
proc worst { name args } {
  global delay check corner
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
  if { [llength $paths] == 0 } {
    say [format "CLASS %-16s %s %s none" $name $check $corner]
    return
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  say [format "CLASS %-16s %s %s slack %7.3f ns from %s to %s (%d points)" $name $check $corner \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [llength $points]]
}

set sample_rams [get_cells {u_sbuf*.u_ram}]
set soft_rams [get_cells {u_softbuf*.u_ram}]
if { [llength $sample_rams] != 4 || [llength $soft_rams] != 4 } {
  utl::error FLW 1201 "expected 4 sample and 4 soft buffers, found [llength $sample_rams] and [llength $soft_rams]"
}
set gates [get_cells -filter "ref_name == $::env(CLOCK_GATE_CELL)" *]
set enables [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]

worst sram_read    -from $sample_rams
worst sram_inputs  -to $sample_rams
worst soft_read    -from $soft_rams
worst soft_inputs  -to $soft_rams
worst horner       -to [get_cells {u_interp.*}]
worst derot_prod   -from [get_cells {u_interp.*}] -to [get_cells {u_derot.*}]
worst derot_sum    -from [get_cells {u_derot.*}] -to [get_cells {u_derot.*}]
foreach group { est sym desc llr smp } {
  set inputs [get_ports -quiet "${group}_*" -filter "direction == input"]
  set outputs [get_ports -quiet "${group}_*" -filter "direction == output"]
  if { [llength $inputs] > 0 } {
    worst ${group}_in -from $inputs
  }
  if { [llength $outputs] > 0 } {
    worst ${group}_out -to $outputs
  }
}
if { [llength $enables] > 0 } {
  worst gating -to $enables
}

# WORST ENDPOINTS
set count 0
foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 20 -endpoint_path_count 1] {
  say [format "WORST %s %s slack %7.3f ns from %s to %s" $check $corner [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# SRAM CLOCK PINS
# Late arrivals from the port, against the mean over the domain's register
# and SRAM clock pins.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sum 0.0
  set n 0
  foreach pin [all_registers -clock $name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && $arrival < 1.0e6 } {
      set sum [expr { $sum + $arrival }]
      incr n
    }
  }
  if { $n == 0 } {
    continue
  }
  set mean [expr { $sum / $n }]
  say [format "MEAN %s %s %.3f ns over %d pins" $name $corner $mean $n]
  foreach ram [concat $sample_rams $soft_rams] {
    foreach pin [get_pins -of_objects $ram -filter "is_clock == 1"] {
      set pin_clocks [get_property $pin clocks]
      if { [llength $pin_clocks] != 1 || [get_name [lindex $pin_clocks 0]] != $name } {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      say [format "SRAMCLK %s %s %s %.3f ns, %+.3f ns from the mean" $name $corner [get_full_name $pin] $arrival \
        [expr { $arrival - $mean }]]
    }
  }
}
close $report
