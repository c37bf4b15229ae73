# The constraints default to the release's; a speed grade names its own,
# and any defines that its RTL needs (NAME or NAME=VALUE, comma-separated).
if {[llength $argv] < 3 || [llength $argv] > 5} {
    error "usage: gatesyn tools/synth.tcl FILE_LIST OUT_DIR FARROW_ORDER ?SDC? ?DEFINES?"
}
lassign $argv file_list out_dir farrow_order sdc_file defines
if {$sdc_file eq ""} {
    set sdc_file constraints/tsync.sdc
}
set pdk [expr {[info exists env(PDK_ROOT)] ? $env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref
file mkdir $out_dir

set_thread_count 8

# LIBRARIES, SLOW CORNER
# The cells come first because the first library sets the units.
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib

# Without the LEF files the wire-load model of the library is used, which
# roughly doubles the area of a block this size.
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef

# REGISTERS
# Every register of the RTL keeps its name and its polarity, also where it is
# constant or equal to another, so that the netlist pairs one to one with the
# RTL in the register-level checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set sources {}
set handle [open $file_list r]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
        continue
    }
    lappend sources $line
}
close $handle
set options {}
if {$farrow_order ne "default"} {
    lappend options -parameter FARROW_ORDER=$farrow_order
}
foreach define [split $defines ","] {
    if {$define ne ""} {
        lappend options -define $define
    }
}
read_rtl -top tsync {*}$options {*}$sources

# CONSTRAINTS
set ::SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay, also one whose enable turns out constant.
set clock_gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 40 -format end > $out_dir/paths_end.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_check_types > $out_dir/design_rules.txt

# CELL COUNTS
# Logic cells leave out buffers, tie cells and the SRAMs.
set total 0
set buffers 0
set ties 0
set macros 0
set area 0.0
foreach cell [get_cells *] {
    incr total
    set area [expr {$area + [get_property $cell area]}]
    set ref [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr macros
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match "sg13g2_tie*" $ref]} {
        incr ties
    }
}
set flops [expr {[llength [all_registers -cells -edge_triggered]] - $macros}]
set counts [open $out_dir/counts.txt w]
puts $counts "farrow_order $farrow_order"
puts $counts "cells $total"
puts $counts "logic_cells [expr {$total - $buffers - $ties - $macros}]"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "flops $flops"
puts $counts "macros $macros"
puts $counts "area_um2 [format %.1f $area]"
puts $counts "worst_slack_ns [format %.3f [worst_slack -max]]"
puts $counts "total_negative_slack_ns [format %.3f [total_negative_slack -max]]"
close $counts

write_netlist $out_dir/tsync.v
