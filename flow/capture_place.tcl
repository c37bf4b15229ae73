# CAPTURE REGISTERS AT THE READ PINS
# A sample buffer's read is the slowest path of the block: the SRAM's clock
# to output leaves little of the period, so the wire from each read-data pin
# to the register that captures it must be short. The registers are found
# by query: from each read-data pin of every sample buffer, forward through
# buffers and inverters to the registers' data pins. Each register, and the
# buffers and inverters on its way, moves to the pin's column just outside
# the macro's halo on the pin's edge; detailed placement then puts them on
# legal sites. Runs before detailed placement.
set block [ord::get_db_block]
set sram_master $::env(SAMPLE_SRAM)
set read_pins $::env(CAPTURE_READ_PINS)
set halo_pin $::env(CAPTURE_HALO_UM)
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# The registers and the buffers and inverters between a pin's net and them.
proc capture_cells { net } {
  set cells {}
  set registers {}
  set nets [list $net]
  for { set depth 0 } { $depth < 8 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach n $nets {
      foreach iterm [$n getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if { [$master isBlock] } {
          continue
        }
        if { [$master isSequential] } {
          lappend registers $inst
        } elseif { [string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] } {
          lappend cells $inst
          foreach out [$inst getITerms] {
            if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [list $registers $cells]
}

set moved_registers 0
set moved_cells 0
set macros 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $sram_master } {
    continue
  }
  incr macros
  set box [$inst getBBox]
  set ylo [ord::dbu_to_microns [$box yMin]]
  set yhi [ord::dbu_to_microns [$box yMax]]
  foreach iterm [$inst getITerms] {
    if { ![string match $read_pins [[$iterm getMTerm] getName]] } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]]
    set y [ord::dbu_to_microns [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]]
    # The pin's edge is the nearer of the macro's south and north edges.
    if { $y - $ylo < $yhi - $y } {
      set target_y [expr { $ylo - $halo_pin - 2 * $row_height }]
    } else {
      set target_y [expr { $yhi + $halo_pin + $row_height }]
    }
    lassign [capture_cells $net] registers cells
    if { [llength $registers] == 0 } {
      utl::error FLW 1210 "read pin [$inst getName]/[[$iterm getMTerm] getName] reaches no register"
    }
    foreach cell [concat $cells $registers] {
      $cell setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $target_y]
      $cell setPlacementStatus PLACED
    }
    incr moved_registers [llength $registers]
    incr moved_cells [llength $cells]
  }
}
if { $macros == 0 } {
  utl::error FLW 1211 "no instance of $sram_master"
}
utl::info FLW 1212 "capture registers: $moved_registers registers and $moved_cells buffers and inverters moved to the read pins of $macros sample buffers"
