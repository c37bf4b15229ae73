# ONE NETLIST FOR BOTH LOW-POWER REVISIONS
[frozen]
start = "$build/base_lp/results/tsync_scan.v"
keep = ["logic"]
reason = "the reduced low-power revision carries base_lp's scan-inserted netlist, up to sizing and buffering"

# POWER
# Release 1.1's reduced ECO revision less 15% on the sign-off's figure, on the
# same workload.
[[goal]]
figure = "power_mw"
max = 29.2

# COMMITTED VIEWS
[[rebuilt]]
committed = "views/reduced_lp/tsync.lef"
built = "$build/reduced_lp/handoff/tsync.lef"

[[rebuilt]]
committed = "views/reduced_lp/tsync_pins.txt"
built = "$build/reduced_lp/handoff/tsync_pins.txt"

[[rebuilt]]
committed = "views/reduced_lp/tsync_*.lib"
built = "$build/reduced_lp/handoff/tsync_*.lib"

[[rebuilt]]
committed = "views/reduced_lp/tsync_*.sdc"
built = "$build/reduced_lp/handoff/tsync_*.sdc"
