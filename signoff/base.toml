# The base revision stitches the scan chains, so nothing is frozen here.

# COMMITTED VIEWS
# make views copies these from the hand-off folder, headers included. Each
# must equal the file that the last make handoff wrote.
[[rebuilt]]
committed = "views/base/tsync.lef"
built = "$build/base/handoff/tsync.lef"

[[rebuilt]]
committed = "views/base/tsync_pins.txt"
built = "$build/base/handoff/tsync_pins.txt"

[[rebuilt]]
committed = "views/base/tsync_*.lib"
built = "$build/base/handoff/tsync_*.lib"

[[rebuilt]]
committed = "views/base/tsync_*.sdc"
built = "$build/base/handoff/tsync_*.sdc"
