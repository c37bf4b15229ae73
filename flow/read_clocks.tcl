# READ CLOCKS EARLY
# The sample buffers' read clocks reach their pins READ_CLOCK_EARLY_NS
# ahead of core_clk's mean arrival, so the SRAM's clock to output starts
# earlier in the period. Their address setup has nanoseconds to spare, and
# the read data reaches the capture registers over 2 ns after the clock at
# the fast corner, so their hold holds.
#
# The tree builder can build a latency on the pins as skew, but then leaves
# its single buffer family and built 120 to 290 more cells on the grade's
# layouts. The tree is therefore built balanced, and read_clocks_early then
# moves each pin's driver up its own branch. The clock checks bound the
# skew that this takes.
set read_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(SAMPLE_SRAM)" *] \
  -filter "lib_pin_name == $::env(READ_CLOCK_PIN)"]
if { [llength $read_clock_pins] == 0 } {
  utl::error FLW 1220 "no read clock pin $::env(READ_CLOCK_PIN) on $::env(SAMPLE_SRAM)"
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc net_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

# The nets up a branch from a load pin, nearest first, through buffers
# alone. Each entry holds the net and the fanout it would have with the pin
# moved onto it, counting the branch's own buffers that the move leaves
# without load.
proc branch_nets { iterm depth } {
  set nets {}
  set net [$iterm getNet]
  set sole 1
  for { set level 0 } { $level < $depth && $net != "NULL" } { incr level } {
    set loads [net_loads $net]
    set fanout [expr { $level == 0 ? $loads : $loads + 1 - $sole }]
    lappend nets [list $net $fanout]
    set sole [expr { $sole && $loads == 1 }]
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      break
    }
    set input [buffer_input [$driver getInst]]
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return $nets
}

# The input of a buffer, or NULL for any other cell.
proc buffer_input { inst } {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" || ![string match *_buf_* [$master getName]] } {
    return "NULL"
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return $iterm
    }
  }
  return "NULL"
}

# Each pin takes the net whose arrival comes nearest the target, where the
# net stays within the fanout limit, the slew at the pin within the largest
# at any register of the clock, and the slew at the moved input within the
# largest anywhere in the clock trees. A level of the tree is 0.1 to 0.2 ns,
# so the lead can miss the target by up to half that.
proc read_clocks_early { } {
  set block [ord::get_db_block]
  set early $::env(READ_CLOCK_EARLY_NS)
  set fanout_limit 8
  estimate_parasitics -placement

  set sinks [all_registers -clock core_clk -clock_pins]
  set total 0.0
  set slew_limit 0.0
  foreach pin $sinks {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
    set slew_limit [expr { max($slew_limit, [get_property $pin slew_max]) }]
  }
  set mean [expr { $total / [llength $sinks] }]
  set target [expr { $mean - $early }]
  set tree_slew_limit 0.0
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        set load_pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        set tree_slew_limit [expr { max($tree_slew_limit, [get_property $load_pin slew_max]) }]
      }
    }
  }

  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(SAMPLE_SRAM)" *] \
    -filter "lib_pin_name == $::env(READ_CLOCK_PIN)"] {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    set start [get_property $pin arrival_max_rise]

    # The pin keeps a buffer of its own beside it, and only that buffer's
    # input moves. Where the tree gave the pin a leaf shared with other
    # sinks, a copy of the leaf's buffer is put in for it first. The later
    # repairs would size or remove a buffer put in by hand, so the copy is
    # kept as placed once it is wired.
    set leaf [[net_driver [$iterm getNet]] getInst]
    set added "NULL"
    if { [net_loads [$iterm getNet]] > 1 || [buffer_input $leaf] == "NULL" } {
      lassign [$iterm getAvgXY] found x y
      insert_buffer -load_pins [list $pin] -buffer_cell [[$leaf getMaster] getName] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name read_clock -net_name read_clock_net
      set leaf [[net_driver [$iterm getNet]] getInst]
      set added $leaf
    }
    set mover [buffer_input $leaf]
    set home [$mover getNet]
    set mover_pin [get_pins [get_full_name [$mover getInst]]/[[$mover getMTerm] getName]]

    # TRIALS
    set best ""
    foreach entry [branch_nets $mover 8] {
      lassign $entry net fanout
      if { $fanout > $fanout_limit } {
        continue
      }
      $mover disconnect
      $mover connect $net
      estimate_parasitics -placement
      set arrival [get_property $pin arrival_max_rise]
      set slew [get_property $pin slew_max]
      set tree_slew [get_property $mover_pin slew_max]
      $mover disconnect
      $mover connect $home
      if { $slew > $slew_limit || $tree_slew > $tree_slew_limit } {
        continue
      }
      if { $best == "" || abs($arrival - $target) < abs([lindex $best 1] - $target) } {
        set best [list $net $arrival]
      }
    }
    if { $best == "" } {
      estimate_parasitics -placement
      set best [list $home [get_property $pin arrival_max_rise]]
    }
    lassign $best net arrival

    # MOVE
    # The branch's buffers that now drive nothing are removed, from the
    # old net upwards.
    set removed 0
    if { $net != $home } {
      $mover disconnect
      $mover connect $net
      set idle $home
      while { $idle != $net && [net_loads $idle] == 0 } {
        set driver [net_driver $idle]
        if { $driver == "NULL" } {
          break
        }
        set buffer [$driver getInst]
        set input [buffer_input $buffer]
        set above [expr { $input == "NULL" ? "NULL" : [$input getNet] }]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $idle
        incr removed
        set idle $above
      }
    }
    if { $added != "NULL" } {
      set_dont_touch [get_cells [list [$added getName]]]
    }
    utl::info FLW 1221 [format "read clock %s: %.3f ns before the mean, was %.3f, from %s, %d buffers removed" \
      $name [expr { $mean - $arrival }] [expr { $mean - $start }] [$net getName] $removed]
  }
  estimate_parasitics -placement
}
