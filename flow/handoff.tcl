set view $::env(HANDOFF_VIEW)
set out_dir $::env(HANDOFF_DIR)

# LIBRARIES
# A timing view is written with its own corner alone loaded. With several
# corners in one session the fast view took the slow clock-to-output, which
# hides hold misses at the top. The other sessions take the typical set.
switch $view {
  slow_1p08V_125C { set libraries $::env(SLOW_LIB_FILES) }
  fast_1p32V_m40C { set libraries $::env(FAST_LIB_FILES) }
  typ_1p20V_25C -
  abstract -
  check           { set libraries $::env(TYP_LIB_FILES) }
  default         { utl::error FLW 980 "unknown hand-off view '$view'" }
}
foreach library $libraries {
  read_liberty $library
}

# ABSTRACT AND NETLIST
if { $view == "abstract" } {
  read_db $::env(HANDOFF_DB)
  write_abstract_lef -bloat_occupied_layers $out_dir/tsync.lef

  # Fill and decap cells are left out of the netlist. The antenna diodes
  # stay in, because the parasitics name their pins and load the nets.
  set spacers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master getType] == "CORE_SPACER" } {
        lappend spacers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $spacers $out_dir/tsync.v
  exit
}

# TIMING MODEL
# The constraints are the final layout's, less the input drivers. A driver
# on the clock port would be counted into every arc of the model, and the
# top adds its own.
if { $view != "check" } {
  read_db $::env(HANDOFF_DB)
  read_sdc $::env(HANDOFF_SDC)
  read_spef $::env(HANDOFF_SPEF)
  write_timing_model -library_name tsync_$view -cell_name tsync $out_dir/tsync_$view.lib
  exit
}

# READ-BACK: NETLIST, PARASITICS, CONSTRAINTS
# The views are read as an integrator reads them, from the hand-off folder
# alone, and held against each other.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $out_dir/tsync.v
link_design tsync
read_spef $out_dir/tsync.spef
# The sample buffers' port A read data is left open, so its 128 drivers are
# listed here as unannotated.
report_parasitic_annotation -report_unannotated
read_sdc $out_dir/tsync.sdc

# Bit names only. The timer may also list a bus itself beside its bits.
proc names { objects } {
  set all [lmap object $objects { get_name $object }]
  set bits {}
  foreach name $all {
    if { [lsearch -glob $all "$name\\\[*"] < 0 } {
      lappend bits $name
    }
  }
  return [lsort $bits]
}

proc fail { text } {
  global failures
  puts "HANDOFF FAIL $text"
  incr failures
}

set failures 0

set ports [names [get_ports *]]
puts "HANDOFF netlist ports [llength $ports] instances [llength [get_cells *]]"
set clocks [names [all_clocks]]
if { $clocks != {chan_clk core_clk} } {
  fail "constraints define the clocks '$clocks'"
}

# READ-BACK: ABSTRACT
read_lef $out_dir/tsync.lef
set master [[ord::get_db] findMaster tsync]
if { $master == "NULL" } {
  utl::error FLW 981 "tsync.lef holds no macro tsync"
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "HANDOFF abstract %s %.2f x %.2f um" [$master getType] \
  [expr { [$master getWidth] / double($micron) }] [expr { [$master getHeight] / double($micron) }]]

set lef_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if { $layers == {} } {
    fail "abstract pin $name has no shape"
  }
  if { $type == "POWER" || $type == "GROUND" } {
    puts "HANDOFF abstract supply $name $type on $layers"
    if { $layers != {TopMetal1} } {
      fail "abstract supply $name lies on $layers, not TopMetal1 alone"
    }
  } else {
    lappend lef_pins $name
  }
}
set lef_pins [lsort $lef_pins]
if { $lef_pins != $ports } {
  fail "abstract pins differ from the netlist ports"
}
foreach supply {VDD VSS} {
  if { [$master findMTerm $supply] == "NULL" } {
    fail "abstract has no supply pin $supply"
  }
}
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
puts "HANDOFF abstract obstructions on [lsort -unique $obstructed]"

# READ-BACK: TIMING VIEWS
foreach corner $::env(HANDOFF_CORNERS) {
  set library tsync_$corner
  read_liberty $out_dir/$library.lib
  set cell [get_lib_cells -quiet $library/tsync]
  if { $cell == "" } {
    fail "$library.lib holds no cell tsync"
    continue
  }
  set lib_pins [names [get_lib_pins $library/tsync/*]]
  puts "HANDOFF timing $library pins [llength $lib_pins]"
  if { $lib_pins != $ports } {
    fail "$library.lib pins differ from the netlist ports"
  }
}

if { $failures > 0 } {
  utl::error FLW 982 "$failures hand-off checks failed"
}
puts "HANDOFF CHECK PASS"
