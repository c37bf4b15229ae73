# ONE NETLIST FOR BOTH REVISIONS
# Scan is stitched once, in the base revision, so the reduced revision may
# only size cells and add buffers to its scan-inserted netlist.
[frozen]
start = "$build/base/results/tsync_scan.v"
keep = ["logic"]
reason = "the reduced revision carries the base revision's scan-inserted netlist, up to sizing and buffering"
