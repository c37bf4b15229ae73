# SETUP
# One corner per session, as the sign-off times them.
set corner $::env(PATHS_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# CHANGED PATHS
# The plan names the tapped nets and the flag register. Paths through each
# tapped net and through the net on the register's D pin are reported by
# their worst slack, with the new nets where the database has them.
set targets {}
set block [ord::get_db_block]
set file [open $::env(PATHS_PLAN)]
foreach line [split [read $file] "\n"] {
  if { [regexp {^tap (\S+) (\S+)$} $line -> label name] } {
    lappend targets [list $label $name]
  } elseif { [regexp {^register (\S+) } $line -> name] } {
    set register [$block findInst $name]
    if { $register == "NULL" } {
      utl::error FLW 1122 "no register $name"
    }
    lappend targets [list flag_register_d [[[$register findITerm D] getNet] getName]]
  }
}
close $file
foreach name {eco1_final_pass_0 eco1_final_pass_1 eco1_final_pass_far_0 eco1_final_pass_far_1 eco1_sym_final} {
  if { [get_nets -quiet $name] != "" } {
    lappend targets [list $name $name]
  }
}
if { [llength $targets] < 6 } {
  utl::error FLW 1120 "the plan names [llength $targets] objects, six expected"
}

set report [open $::env(PATHS_REPORT) w]
foreach target $targets {
  lassign $target label name
  foreach { check kind } {setup max hold min} {
    set paths [find_timing_paths -through [get_nets $name] -path_delay $kind -group_path_count 1]
    if { [llength $paths] == 0 } {
      utl::error FLW 1121 "no $check path through $name"
    }
    set path [lindex $paths 0]
    puts $report [format "PATH %-28s %-10s %-5s %-4s %8.3f ns  to %s" $label $name $check $corner \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
