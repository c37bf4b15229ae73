# SRAM PIN DIODES
# The SRAM abstracts state no antenna areas, so the router's checks pass
# nets that break the rule in the GDS. A diode is placed beside every SRAM
# input pin and beside every gate that an SRAM output drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
if { $diode_master == "NULL" } {
  utl::error FLW 960 "diode cell $::env(ANTENNA_DIODE) not found"
}
set diode_pin [lindex [$diode_master getMTerms] 0]
foreach mterm [$diode_master getMTerms] {
  if { [$mterm getSigType] == "SIGNAL" } {
    set diode_pin $mterm
  }
}

proc place_diode { block master pin_name net iterm index } {
  set name "macro_diode_$index"
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm $pin_name] connect $net
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

# Tied pins (BIST inputs, delay selects, bit masks) never switch.
proc tied_net { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

set count 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [tied_net $net] } {
      continue
    }
    if { [$iterm isInputSignal] } {
      place_diode $block $diode_master [$diode_pin getName] $net $iterm [incr count]
    } elseif { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] } {
          place_diode $block $diode_master [$diode_pin getName] $net $load [incr count]
        }
      }
    }
  }
}
utl::info FLW 961 "$count diodes beside SRAM pins and the gates they drive"

# LEGALIZE
global_connect
detailed_placement
check_placement -verbose
