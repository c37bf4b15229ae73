# CONSTRAINTS WITH THE TREE
# The port budgets follow the mean clock arrival at the registers, which the
# constraints read only when the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC_FILE)

# HOLD MARGINS BY CLASS
# The SRAM inputs and the ports get HOLD_CLASS_EXTRA_NS of hold margin on
# top of HOLD_SLACK_MARGIN. This session raises the hold uncertainty of the
# SRAM clock pins and lowers the ports' -min delays by that much, and the
# stage writes them into its constraints, which global routing's repair
# reads again. Only the flow sees them, since the sign-off reads the
# committed constraints. A pin's uncertainty replaces its clock's, so the
# clock's own is added.
if { [env_var_exists_and_non_empty HOLD_CLASS_EXTRA_NS] } {
  set extra $::env(HOLD_CLASS_EXTRA_NS)
  set as_read $::env(OBJECTS_DIR)/repair_as_read.sdc
  write_sdc -no_timestamp $as_read
  set stream [open $as_read]
  set written [split [read $stream] "\n"]
  close $stream

  set margins_file $::env(RESULTS_DIR)/hold_margins.sdc
  set margins [open $margins_file w]
  set clock_hold [dict create]
  set ports 0
  foreach line $written {
    if { [regexp {^set_clock_uncertainty -hold (\S+) (\S+)$} $line -> value clock] } {
      dict set clock_hold $clock $value
    } elseif { [regexp {^(set_(?:input|output)_delay) (\S+) (.* -min .*)$} $line -> command value rest] } {
      puts $margins "$command [format %.4f [expr { $value - $extra }]] $rest"
      incr ports
    }
  }
  set sram_pins 0
  foreach master $::env(HOLD_CLASS_MACROS) {
    set cells [get_cells -quiet -filter "ref_name == $master" *]
    foreach pin [get_pins -of_objects $cells -filter "is_clock == 1"] {
      set pin_clocks [get_property $pin clocks]
      if { [llength $pin_clocks] == 0 } {
        continue
      }
      set uncertainty [expr { [dict get $clock_hold [get_name [lindex $pin_clocks 0]]] + $extra }]
      puts $margins [format "set_clock_uncertainty -hold %.4f \[get_pins {%s}\]" $uncertainty [get_full_name $pin]]
      incr sram_pins
    }
  }
  close $margins
  if { $ports == 0 || $sram_pins == 0 } {
    utl::error FLW 1311 "hold margins found $ports port delays and $sram_pins SRAM clock pins"
  }
  source $margins_file
  utl::info FLW 1310 "hold margins: $extra ns more at $sram_pins SRAM clock pins and $ports port delays"
}
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

# INPUT PORT BUFFERS
# Every input port must reach logic through a buffer of its own. The scan
# inputs were stitched after the ports were buffered, and logic that the
# repair rebuilds can absorb a port buffer, so each input is checked here.
# Clock ports are left to the tree, and the port buffers are kept from the
# later repairs.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getIoType] != "INPUT" || [lsearch -exact $clock_ports $name] >= 0 } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![regexp {_buf_|_dlygate|antenna} [[[$iterm getInst] getMaster] getName]] } {
      set direct 1
    }
  }
  if { $direct } {
    insert_buffer -net $name -buffer_cell $::env(PORT_BUFFER_CELL) -buffer_name port_buffer -net_name port_net
    incr added
  }
}
utl::info FLW 980 "$added input ports got a buffer"

# OUTPUT PORT BUFFERS
# A chain can end on a register that also drives logic, and with the hold
# margins by class no hold buffer need stand between it and its scan
# output, which then meets the register directly. Such an output gets a
# buffer of its own, ahead of the port alone.
if { [env_var_exists_and_non_empty HOLD_CLASS_EXTRA_NS] } {
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] != "OUTPUT" || $net == "NULL" } {
      continue
    }
    set direct 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && ![regexp {_buf_|_dlygate|_tie} [[[$iterm getInst] getMaster] getName]] } {
        set direct 1
      }
    }
    if { $direct } {
      insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell $::env(PORT_BUFFER_CELL) \
        -buffer_name port_buffer -net_name port_net
      foreach iterm [[$bterm getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          set_dont_touch [get_cells [list [[$iterm getInst] getName]]]
        }
      }
      incr added
    }
  }
  utl::info FLW 981 "$added output ports got a buffer"
}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "INPUT" || [$bterm getNet] == "NULL" } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [regexp {_buf_|_dlygate} [[[$iterm getInst] getMaster] getName]] } {
      set_dont_touch [get_cells [list [[$iterm getInst] getName]]]
    }
  }
}
detailed_placement
check_placement -verbose

# CLOCK REPORT
report_clock_skew
report_clock_latency
