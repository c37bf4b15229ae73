# SETUP
# One corner per session. Setup is read at the slow corner and hold at the
# fast one, as the sign-off times them.
set corner $::env(MARGIN_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(MARGIN_DB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(MARGIN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MARGIN_SPEF)

# WORST PATHS
set check [expr { $corner == "slow" ? "max" : "min" }]
set slack [sta::time_sta_ui [sta::worst_slack_cmd $check]]
report_checks -path_delay $check -group_path_count 3 -format end > $::env(MARGIN_REPORT).paths
set report [open $::env(MARGIN_REPORT) w]
puts $report [format "FILL MARGIN %s %s %.4f ns with %s" $corner $check $slack [file tail $::env(MARGIN_SPEF)]]
close $report
