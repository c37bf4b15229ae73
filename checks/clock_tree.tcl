# SETUP
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

set database $::env(CLOCK_DB)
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

# The SDC sets propagated clocks only once it is told the tree exists.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) != "" } {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set insertion_limit $::env(INSERTION_LIMIT_NS)
set skew_limit $::env(SKEW_LIMIT_NS)
set report [open $::env(CLOCK_REPORT) w]
set failures 0

proc say { report text } {
  puts $report $text
  puts $text
}

# CLOCK SINKS
# Walks forward from the port through buffers, inverters and clock gates.
# Flop clock pins and macro clock pins are the sinks.
proc clock_sinks { block port } {
  set sinks {}
  set tree_cells 0
  set gates 0
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    return [list {} 0 0]
  }
  set nets [list [$bterm getNet]]
  set seen [dict create]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set gclk [$inst findITerm GCLK]
      if { $gclk == "NULL" && ([$master isBlock] || [$master isSequential]) } {
        lappend sinks $iterm
        continue
      }
      if { [dict exists $seen [$inst getName]] } {
        continue
      }
      dict set seen [$inst getName] 1
      if { $gclk != "NULL" } {
        incr gates
        set outputs [list $gclk]
      } else {
        set outputs {}
        foreach pin [$inst getITerms] {
          if { [$pin isOutputSignal] } {
            lappend outputs $pin
          }
        }
        # Antenna diodes hang on clock nets too but drive nothing.
        if { [llength $outputs] > 0 } {
          incr tree_cells
        }
      }
      foreach pin $outputs {
        if { [$pin getNet] != "NULL" } {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  return [list $sinks $tree_cells $gates]
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# EXPECTED SINKS
# Every flop clock pin and every macro clock pin must be reached from one
# of the two ports, or a sink has been left out of the figures.
set expected [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![regexp {CLK$} [[$iterm getMTerm] getName]] || $net == "NULL" } {
        continue
      }
      set tied 0
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] && [string match -nocase *tie* [[[$other getInst] getMaster] getName]] } {
          set tied 1
        }
      }
      if { !$tied } {
        dict set expected [pin_name $iterm] 1
      }
    }
  } elseif { [$master isSequential] && [$inst findITerm CLK] != "NULL" && [$inst findITerm GCLK] == "NULL" } {
    dict set expected "[$inst getName]/CLK" 1
  }
}

# INSERTION AND SKEW
set reached [dict create]
foreach clock { core_clk chan_clk } {
  lassign [clock_sinks $block $clock] sinks tree_cells gates
  foreach iterm $sinks {
    dict set reached [pin_name $iterm] $clock
  }
  if { [llength $sinks] == 0 } {
    say $report "FAIL $clock: no sink found behind the port"
    incr failures
    continue
  }
  if { $tree_cells == 0 } {
    say $report "FAIL $clock: no clock tree, the port drives [llength $sinks] sinks through clock gates alone"
    incr failures
    continue
  }

  set port_arrival [get_property [get_ports $clock] arrival_max_rise]
  set latest -1.0
  set earliest 1.0e9
  set macro_latest -1.0
  set macro_earliest 1.0e9
  set macro_pins 0
  set total 0.0
  set missing {}
  foreach iterm $sinks {
    set name [pin_name $iterm]
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if { ![string is double -strict $arrival] || $arrival > 1.0e6 } {
      lappend missing $name
      continue
    }
    set delay [expr { $arrival - $port_arrival }]
    set total [expr { $total + $delay }]
    if { $delay > $latest } {
      set latest $delay
      set latest_pin $name
    }
    if { $delay < $earliest } {
      set earliest $delay
      set earliest_pin $name
    }
    if { [[[$iterm getInst] getMaster] isBlock] } {
      incr macro_pins
      set macro_latest [expr { max($macro_latest, $delay) }]
      set macro_earliest [expr { min($macro_earliest, $delay) }]
    }
  }
  if { [llength $missing] > 0 } {
    say $report "FAIL $clock: [llength $missing] sinks have no arrival, first [lindex $missing 0]"
    incr failures
    continue
  }

  set skew [expr { $latest - $earliest }]
  say $report [format "%s sinks %d (macro pins %d), tree cells %d, clock gates %d" \
    $clock [llength $sinks] $macro_pins $tree_cells $gates]
  say $report [format "%s macro pins from %.3f to %.3f ns" $clock $macro_earliest $macro_latest]
  say $report [format "%s insertion earliest %.3f mean %.3f latest %.3f ns" $clock $earliest \
    [expr { $total / [llength $sinks] }] $latest]
  set verdict [expr { $latest <= $insertion_limit ? "PASS" : "FAIL" }]
  if { $verdict == "FAIL" } {
    incr failures
  }
  say $report [format "%s %s insertion %.3f ns at %s, limit %.2f ns" \
    $verdict $clock $latest $latest_pin $insertion_limit]
  set verdict [expr { $skew <= $skew_limit ? "PASS" : "FAIL" }]
  if { $verdict == "FAIL" } {
    incr failures
  }
  say $report [format "%s %s skew %.3f ns (earliest %.3f ns at %s), limit %.2f ns" \
    $verdict $clock $skew $earliest $earliest_pin $skew_limit]
}

# UNREACHED SINKS
set lost {}
dict for { name flag } $expected {
  if { ![dict exists $reached $name] } {
    lappend lost $name
  }
}
if { [llength $lost] > 0 } {
  say $report "FAIL [llength $lost] clock pins are reached from neither port, first [lindex $lost 0]"
  incr failures
}

say $report "CLOCK TREE CHECK [expr { $failures ? "FAIL" : "PASS" }]"
close $report
