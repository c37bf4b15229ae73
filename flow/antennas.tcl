# ANTENNA REPAIR ON GLOBAL ROUTES
# A margin below the rule's ratios leaves room for the detailed router's
# own wiring, which grows some nets beyond their global routes.
repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
