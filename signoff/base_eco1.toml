# METAL-ONLY CHANGE
# Every cell of release 1.0's base revision stays where it is, fill and
# decap too, and only the signal layers and their vias are rewired. The
# layers listed are those that must stay as they were.
[frozen]
start = "$build/base/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the final-pass flag is wired from spare cells on the layers that may change, Metal1 to Metal5 and Via1 to Via4; the grid's upper layers stay"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change touches 16 nets: four taps and the slot bit, the register's
# old input, five ties and five new nets. The bound leaves as many again for
# neighbours that the router moves aside.
[[goal]]
figure = "nets_rerouted"
max = 32

# COMMITTED VIEWS
[[rebuilt]]
committed = "views/base_eco1/tsync.lef"
built = "$build/base_eco1/handoff/tsync.lef"

[[rebuilt]]
committed = "views/base_eco1/tsync_pins.txt"
built = "$build/base_eco1/handoff/tsync_pins.txt"

[[rebuilt]]
committed = "views/base_eco1/tsync_*.lib"
built = "$build/base_eco1/handoff/tsync_*.lib"

[[rebuilt]]
committed = "views/base_eco1/tsync_*.sdc"
built = "$build/base_eco1/handoff/tsync_*.sdc"
