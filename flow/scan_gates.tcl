source [file join [file dirname [info script]] scan_swap.tcl]

# CLOCK GATE TEST ENABLES
# In shift every register must take the clock, so each clock gate's test
# enable goes to scan_en. Synthesis ties the test enables of the gates that
# it adds low; any other driver is left alone and fails the step below.
# SCAN_GATES_CONNECT = 0 skips the connection, for the step's self-test.
set gate_masters {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if { [string match *lgcp* [$master getName]] } {
      lappend gate_masters [$master getName]
    }
  }
}
if { [lsearch -exact $gate_masters $::env(CLOCK_GATE_CELL)] < 0 } {
  utl::error FLW 940 "clock gate cell $::env(CLOCK_GATE_CELL) not in the libraries"
}

set gates {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $gate_masters [[$inst getMaster] getName]] >= 0 } {
    lappend gates $inst
  }
}

# The floorplan's repair may buffer scan_en before this step, with buffers
# or pairs of inverters, so a test enable that reaches scan_en back through
# buffers and an even number of inverters counts as on scan_en.
proc on_scan_enable { net scan_enable_net } {
  set inverted 0
  for { set depth 0 } { $depth < 16 } { incr depth } {
    if { $net == "NULL" } {
      return 0
    }
    if { $net == $scan_enable_net } {
      return [expr { $inverted == 0 }]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] } {
          set next [[$inst findITerm A] getNet]
          if { [string match sg13g2_inv_* $master] } {
            set inverted [expr { 1 - $inverted }]
          }
        }
      }
    }
    set net $next
  }
  return 0
}

set connect [expr { ![info exists ::env(SCAN_GATES_CONNECT)] || $::env(SCAN_GATES_CONNECT) != 0 }]
set joined 0
set ties {}
foreach gate $gates {
  set test_pin [$gate findITerm SCE]
  if { $test_pin == "NULL" } {
    utl::error FLW 941 "clock gate [$gate getName] has no pin SCE"
  }
  set net [$test_pin getNet]
  if { !$connect || [on_scan_enable $net $scan_enable_net] } {
    continue
  }
  if { $net == "NULL" } {
    $test_pin connect $scan_enable_net
    incr joined
    continue
  }
  foreach driver [$net getITerms] {
    if { [$driver isOutputSignal] && [string match *tielo* [[[$driver getInst] getMaster] getName]] } {
      $test_pin disconnect
      $test_pin connect $scan_enable_net
      lappend ties [$driver getInst]
      incr joined
      break
    }
  }
}

# Tie cells left without a load go.
foreach tie [lsort -unique $ties] {
  set loads 0
  foreach iterm [$tie getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set loads [expr { [llength [[$iterm getNet] getITerms]] - 1 }]
    }
  }
  if { $loads == 0 } {
    odb::dbInst_destroy $tie
  }
}

# CHECK
set tied {}
foreach gate $gates {
  if { ![on_scan_enable [[$gate findITerm SCE] getNet] $scan_enable_net] } {
    lappend tied [$gate getName]
  }
}
utl::info FLW 942 "clock gates: [llength $gates] found, $joined joined to scan_en, [llength $tied] not on scan_en"
if { [llength $tied] > 0 } {
  utl::error FLW 943 "clock gates whose test enable is not on scan_en: [lrange $tied 0 9]"
}
