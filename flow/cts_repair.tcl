# CONSTRAINTS WITH THE TREE
# The port budgets follow the mean clock arrival at the registers, which the
# constraints read only when the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC_FILE)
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
