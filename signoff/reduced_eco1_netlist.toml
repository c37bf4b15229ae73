# ONE NETLIST FOR BOTH ECO REVISIONS
# The reduced ECO revision wires the same spares as the base one, so its
# netlist may differ from base_eco1's only by sizing and buffering.
[frozen]
start = "$build/base_eco1/results/6_final.v"
keep = ["logic"]
reason = "both ECO revisions carry release 1.0's netlist with the same change, up to sizing and buffering"
