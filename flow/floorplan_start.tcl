# OUTLINE
source $::env(OUTLINE_TCL)

# SPARE CELLS
# The reduced revision's netlist carries the spare cells without loads, and
# the floorplan step removes dead logic right after this hook, so they are
# kept with dont_touch until they are placed.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
