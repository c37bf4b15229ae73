# FILL BEFORE DETAILED ROUTING
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
