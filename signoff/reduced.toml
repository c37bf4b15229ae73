# ONE NETLIST FOR BOTH REVISIONS
# Scan is stitched once, in the base revision, so the reduced revision may
# only size cells and add buffers to its scan-inserted netlist.
[frozen]
start = "$build/base/results/tsync_scan.v"
keep = ["logic"]
reason = "the reduced revision carries the base revision's scan-inserted netlist, up to sizing and buffering"

# COMMITTED VIEWS
# make views copies these from the hand-off folder, headers included. Each
# must equal the file that the last make handoff wrote.
[[rebuilt]]
committed = "views/reduced/tsync.lef"
built = "$build/reduced/handoff/tsync.lef"

[[rebuilt]]
committed = "views/reduced/tsync_pins.txt"
built = "$build/reduced/handoff/tsync_pins.txt"

[[rebuilt]]
committed = "views/reduced/tsync_*.lib"
built = "$build/reduced/handoff/tsync_*.lib"

[[rebuilt]]
committed = "views/reduced/tsync_*.sdc"
built = "$build/reduced/handoff/tsync_*.sdc"
