# ONE NETLIST FOR BOTH REVISIONS OF THE GRADE
[frozen]
start = "$build/base_130/results/tsync_scan.v"
keep = ["logic"]
reason = "the grade's reduced revision carries base_130's scan-inserted netlist, up to sizing and buffering"

# POWER
# Release 1.1's power of the reduced ECO revision, the chip's budget for the block, on the same workload.
[[goal]]
figure = "power_mw"
max = 34.33

# COMMITTED VIEWS
[[rebuilt]]
committed = "views/reduced_130/tsync.lef"
built = "$build/reduced_130/handoff/tsync.lef"

[[rebuilt]]
committed = "views/reduced_130/tsync_pins.txt"
built = "$build/reduced_130/handoff/tsync_pins.txt"

[[rebuilt]]
committed = "views/reduced_130/tsync_*.lib"
built = "$build/reduced_130/handoff/tsync_*.lib"

[[rebuilt]]
committed = "views/reduced_130/tsync_*.sdc"
built = "$build/reduced_130/handoff/tsync_*.sdc"
