source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# A routed database, or with ECO_NETLIST a netlist that gets the same
# connections and no routing.
set netlist_only [expr { [info exists ::env(ECO_NETLIST)] && $::env(ECO_NETLIST) != "" }]
if { $netlist_only } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(ECO_NETLIST)
  link_design tsync
} else {
  read_db $::env(ECO_DB)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST WALK
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc input_iterms { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc master_of { iterm } {
  return [[[$iterm getInst] getMaster] getName]
}

proc is_buffer { master } {
  return [regexp {^sg13g2_(buf|dlygate)} $master]
}

# Loads of a net with the count of inversions on the way, through buffers
# and inverters that repair or synthesis put in between.
proc loads_through { net { inverted 0 } { depth 0 } } {
  set found {}
  foreach iterm [input_iterms $net] {
    set master [master_of $iterm]
    if { $depth < 3 && ([is_buffer $master] || [string match sg13g2_inv_* $master]) } {
      set next [output_net [$iterm getInst]]
      if { $next != "NULL" } {
        set flip [expr { [string match sg13g2_inv_* $master] ? 1 - $inverted : $inverted }]
        lappend found {*}[loads_through $next $flip [expr { $depth + 1 }]]
      }
    } else {
      lappend found [list $iterm $inverted]
    }
  }
  return $found
}

# The net a pin is fed from, behind buffers.
proc source_net { net } {
  for { set depth 0 } { $depth < 4 } { incr depth } {
    set driver [driver_of $net]
    if { $driver == "" || ![is_buffer [master_of $driver]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Instance names as the netlist writes them, without the escapes of the
# database.
proc plain { name } {
  return [string map [list "\\" ""] $name]
}

proc register { prefix } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string first $prefix [plain [$inst getName]]] == 0 && [[$inst getMaster] isSequential] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 1100 "[llength $found] registers named $prefix*, one expected"
  }
  return [lindex $found 0]
}

proc fed_by_register { net pattern { depth 0 } } {
  set driver [driver_of $net]
  if { $driver == "" } {
    return 0
  }
  set inst [$driver getInst]
  if { [[$inst getMaster] isSequential] } {
    return [regexp $pattern [plain [$inst getName]]]
  }
  if { $depth >= 3 } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      if { [fed_by_register [$iterm getNet] $pattern [expr { $depth + 1 }]] } {
        return 1
      }
    }
  }
  return 0
}

# PASS COMPARISONS
# For each slot and bit, the XOR or XNOR gate that compares the passes
# issued with the selected burst's pass count. High on a match or on a
# mismatch, by its kind and the inversions before it.
set compare {}
foreach slot {0 1} {
  foreach bit {0 1 2 3} {
    set issued [register "u_sched.slot_issued_q\[$slot\]\[$bit\]"]
    set hits {}
    foreach load [loads_through [[$issued findITerm Q] getNet]] {
      lassign $load iterm inverted
      set master [master_of $iterm]
      if { ![regexp {^sg13g2_x(n?)or2_} $master -> negated] } {
        continue
      }
      set gate [$iterm getInst]
      set other [$gate findITerm [expr { [[$iterm getMTerm] getName] == "A" ? "B" : "A" }]]
      if { [fed_by_register [$other getNet] "^u_sched\\.g_info\\\[\\d\\\]\\.global_q\\\[$bit\\\]"] } {
        lappend hits [list [output_net $gate] [expr { ($negated == "n") != $inverted }]]
      }
    }
    if { [llength $hits] != 1 } {
      utl::error FLW 1101 "slot $slot bit $bit: [llength $hits] comparisons with the pass count, one expected"
    }
    dict set compare $slot $bit [lindex $hits 0]
  }
}

# FOUR-INPUT AND PER SLOT
# Synthesis ANDs the three upper comparisons in one NAND3 and keeps bit 0 as
# a mismatch, so a NOR2 of the two completes the equality.
set taps {}
foreach slot {0 1} {
  foreach bit {1 2 3} {
    lassign [dict get $compare $slot $bit] net match
    if { !$match } {
      utl::error FLW 1102 "slot $slot bit $bit: the comparison is high on a mismatch"
    }
    set gates {}
    foreach load [loads_through $net] {
      lassign $load iterm inverted
      if { !$inverted && [string match sg13g2_nand3_* [master_of $iterm]] } {
        lappend gates [$iterm getInst]
      }
    }
    if { $bit == 1 } {
      set nand $gates
    } else {
      set common {}
      foreach gate $nand {
        if { $gate in $gates } {
          lappend common $gate
        }
      }
      set nand $common
    }
  }
  if { [llength $nand] != 1 } {
    utl::error FLW 1103 "slot $slot: the upper comparisons meet in [llength $nand] NAND3 gates, one expected"
  }
  lassign [dict get $compare $slot 0] mismatch match
  if { $match } {
    utl::error FLW 1104 "slot $slot bit 0: the comparison is high on a match"
  }
  dict set taps $slot [list [output_net [lindex $nand 0]] $mismatch]
}

# SYMBOL PORT REGISTER
set flag_register [register "u_symq.sym_data\[31\]"]
set slot_register [register "u_symq.sym_data\[26\]"]
set flag_d [$flag_register findITerm D]
set slot_net [[$slot_register findITerm D] getNet]
set old_flag_net [$flag_d getNet]

# SPARE CELLS
# A spare is free while every input is on its cluster's tie net.
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

proc free_spares { master } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match spare_* [$inst getName]] || [[$inst getMaster] getName] != $master } {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && ![string match spare_*_low_* [[$iterm getNet] getName]] } {
        set free 0
      }
    }
    if { $free } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}

# Nearest by the sum of distances to the given points, then by name.
proc nearest { candidates points { exclude {} } } {
  set best ""
  foreach inst $candidates {
    if { [$inst getName] in $exclude } {
      continue
    }
    set cost 0
    foreach point $points {
      incr cost [distance [centre $inst] $point]
    }
    if { $best == "" || $cost < $best_cost } {
      set best $inst
      set best_cost $cost
    }
  }
  if { $best == "" } {
    utl::error FLW 1105 "no free spare left"
  }
  return $best
}

# The base revision chooses the spares; the reduced revision takes the same
# instances from the list that the base revision wrote.
set roles {mux nor_0 nor_1 buffer_0 buffer_1}
set masters {mux sg13g2_mux2_1 nor_0 sg13g2_nor2_1 nor_1 sg13g2_nor2_1 buffer_0 sg13g2_buf_2 buffer_1 sg13g2_buf_2}
set spares {}
if { $::env(ECO_CHOOSE) } {
  set flag_point [centre $flag_register]
  set slot_point [centre [[driver_of $slot_net] getInst]]
  dict set spares mux [nearest [free_spares sg13g2_mux2_1] [list $flag_point $slot_point]]
  set mux_point [centre [dict get $spares mux]]
  set used {}
  foreach slot {0 1} {
    lassign [dict get $taps $slot] nand_net mismatch_net
    set points [list [centre [[driver_of $nand_net] getInst]] [centre [[driver_of $mismatch_net] getInst]]]
    set nor [nearest [free_spares sg13g2_nor2_1] $points $used]
    lappend used [$nor getName]
    dict set spares nor_$slot $nor
  }
  # The buffer nearest the NOR2 along the way to the multiplexer, so that the
  # NOR2 drives a short wire and the buffer the long one.
  foreach slot {0 1} {
    set nor_point [centre [dict get $spares nor_$slot]]
    set buffer [nearest [free_spares sg13g2_buf_2] [list $nor_point $nor_point $mux_point] $used]
    lappend used [$buffer getName]
    dict set spares buffer_$slot $buffer
  }
  set file [open $::env(ECO_SPARES) w]
  foreach role $roles {
    puts $file "$role [[dict get $spares $role] getName]"
  }
  close $file
} else {
  set file [open $::env(ECO_SPARES)]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign $line role name
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 1106 "spare $name of the list is not in this revision"
    }
    dict set spares $role $inst
  }
  close $file
}
foreach role $roles {
  if { ![dict exists $spares $role] } {
    utl::error FLW 1107 "no spare for $role"
  }
  set inst [dict get $spares $role]
  set free [free_spares [dict get $masters $role]]
  if { $inst ni $free } {
    utl::error FLW 1108 "spare [$inst getName] for $role is not a free [dict get $masters $role]"
  }
}

# PLAN
set plan [open $::env(ECO_PLAN) w]
proc plan_line { file args } {
  puts $file [join $args " "]
  puts "ECO [join $args " "]"
}
foreach slot {0 1} {
  lassign [dict get $taps $slot] nand_net mismatch_net
  plan_line $plan tap slot_${slot}_upper_equal_n [$nand_net getName]
  plan_line $plan tap slot_${slot}_bit0_mismatch [$mismatch_net getName]
}
plan_line $plan tap slot_bit_next [$slot_net getName]
plan_line $plan register [$flag_register getName] [$old_flag_net getName]
foreach role $roles {
  set inst [dict get $spares $role]
  lassign [centre $inst] x y
  plan_line $plan spare $role [$inst getName] [[$inst getMaster] getName] \
    [format "%.2f %.2f" [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

# EDITS
if { !$netlist_only } {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
}

set touched [list $old_flag_net $slot_net]
foreach slot {0 1} {
  lappend touched {*}[dict get $taps $slot]
}
foreach role $roles {
  set inst [dict get $spares $role]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      set tie [$iterm getNet]
      $tie setDoNotTouch 0
      if { $tie ni $touched } {
        lappend touched $tie
      }
      $iterm disconnect
    }
  }
}

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

set mux [dict get $spares mux]
foreach slot {0 1} {
  lassign [dict get $taps $slot] nand_net mismatch_net
  set nor [dict get $spares nor_$slot]
  set buffer [dict get $spares buffer_$slot]
  set near [new_net eco1_final_pass_$slot]
  set far [new_net eco1_final_pass_far_$slot]
  [$nor findITerm A] connect $nand_net
  [$nor findITerm B] connect $mismatch_net
  [$nor findITerm Y] connect $near
  [$buffer findITerm A] connect $near
  [$buffer findITerm X] connect $far
  [$mux findITerm A$slot] connect $far
}
set flag_net [new_net eco1_sym_final]
[$mux findITerm S] connect $slot_net
[$mux findITerm X] connect $flag_net
$flag_d disconnect
$flag_d connect $flag_net

# Ties that lost every load keep their tie cell, which then drives nothing.
foreach net $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach role $roles {
  [dict get $spares $role] setDoNotTouch 1
}

# FANOUT
foreach net [concat $touched [list $flag_net]] {
  set count [llength [input_iterms $net]]
  if { $count > 8 } {
    utl::error FLW 1109 "[$net getName] has $count loads, over the limit of 8"
  }
  plan_line $plan fanout [$net getName] $count
}
close $plan

if { $netlist_only } {
  write_verilog $::env(ECO_OUT)
  exit
}

# ROUTING
# Global routes for the touched nets alone, then the detailed router on
# what is left of the wires. Antennas are cured with metal bridges only, so
# that no cell is added.
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1 -bridge_antennas
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
if { $antennas > 0 } {
  utl::error FLW 1110 "$antennas antenna violations after the change"
}
if { ![design_is_routed] } {
  utl::error FLW 1111 "nets are left unrouted after the change"
}

write_db $::env(ECO_OUT)
