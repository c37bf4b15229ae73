# The grade's base revision stitches the scan chains of its gated
# netlist, so nothing is frozen here.

# POWER
# Release 1.1's power of the base revision, the chip's budget for the block, on the same workload.
[[goal]]
figure = "power_mw"
max = 34.57

# COMMITTED VIEWS
[[rebuilt]]
committed = "views/base_130/tsync.lef"
built = "$build/base_130/handoff/tsync.lef"

[[rebuilt]]
committed = "views/base_130/tsync_pins.txt"
built = "$build/base_130/handoff/tsync_pins.txt"

[[rebuilt]]
committed = "views/base_130/tsync_*.lib"
built = "$build/base_130/handoff/tsync_*.lib"

[[rebuilt]]
committed = "views/base_130/tsync_*.sdc"
built = "$build/base_130/handoff/tsync_*.sdc"
