# DECAP BEFORE FILL
source $::env(DECAP_TCL)

# FILL BEFORE DETAILED ROUTING
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
