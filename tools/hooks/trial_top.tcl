# WIRING CHECK
# laypnr's check_wiring follows the routed metal of every net for opens,
# dead ends and rings, and returns the fault count. Open-source OpenROAD
# has no such command.
puts $::report "wiring faults [check_wiring -verbose]"
