# ONE NETLIST FOR BOTH ECO REVISIONS
# The reduced ECO revision wires the same spares as the base one. Its
# netlist is held to the base revision's scan-inserted netlist with base_eco1's
# change made on it, as release 1.0's reduced revision was held to that
# netlist alone, and may differ from it only by sizing and buffering.
[frozen]
start = "$build/base_eco1/results/tsync_scan.v"
keep = ["logic"]
reason = "both ECO revisions carry release 1.0's netlist with the same change, up to sizing and buffering"
