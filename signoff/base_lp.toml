# The base low-power revision stitches the scan chains of the gated
# netlist, so nothing is frozen here.

# POWER
# Release 1.1's base revision less 15% on the sign-off's figure, on the same
# workload.
[[goal]]
figure = "power_mw"
max = 29.4

# COMMITTED VIEWS
[[rebuilt]]
committed = "views/base_lp/tsync.lef"
built = "$build/base_lp/handoff/tsync.lef"

[[rebuilt]]
committed = "views/base_lp/tsync_pins.txt"
built = "$build/base_lp/handoff/tsync_pins.txt"

[[rebuilt]]
committed = "views/base_lp/tsync_*.lib"
built = "$build/base_lp/handoff/tsync_*.lib"

[[rebuilt]]
committed = "views/base_lp/tsync_*.sdc"
built = "$build/base_lp/handoff/tsync_*.sdc"
