# MODE
# The sign-off command sets SIGNOFF_MODE for each of its modes. A flow that
# sets nothing gets the functional mode.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "tsync.sdc: unknown mode '$mode', expected func or shift"
}

# CLOCKS
if {$mode eq "shift"} {
    set core_period 40.0
    set chan_period 40.0
} else {
    set core_period 8.333
    set chan_period 10.416
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name chan_clk -period $chan_period [get_ports chan_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks chan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk chan_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# TEST CONTROLS
# scan_en and test_mode are static in each mode and held here, so they get no
# port delay.
if {$mode eq "func"} {
    # scan_en is 0 in functional operation, so the clock gates follow their
    # enables.
    set_case_analysis 0 [get_ports scan_en]
    # test_mode is 0 in functional operation, so the resets pass through their
    # bridges.
    set_case_analysis 0 [get_ports test_mode]
} else {
    # scan_en is 1 during shift, which selects the scan inputs and opens every
    # clock gate.
    set_case_analysis 1 [get_ports scan_en]
    # test_mode is 1 under test, so the resets bypass their bridges and reach
    # the flops straight from the ports.
    set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk chan_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Every delay counts from the mean clock arrival at the registers, which the
# sign-off procedures measure once the clock tree is built.
source /opt/signoff/sdc.tcl
set chan_outside [at_mean_arrival chan_clk]
set core_outside [at_mean_arrival core_clk]

# samples
set_input_delay {*}$chan_outside -max 4.2 [get_ports {smp_data* smp_valid}]
set_input_delay {*}$chan_outside -min 0.0 [get_ports {smp_data* smp_valid}]
set_output_delay {*}$chan_outside -max 4.2 [get_ports smp_ready]
set_output_delay {*}$chan_outside -min 0.0 [get_ports smp_ready]

# descriptors
set_input_delay {*}$core_outside -max 3.8 [get_ports {desc_data* desc_valid}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {desc_data* desc_valid}]
set_output_delay {*}$core_outside -max 3.8 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports desc_ready]

# symbols
set_input_delay {*}$core_outside -max 3.3 [get_ports sym_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports sym_ready]
set_output_delay {*}$core_outside -max 3.3 [get_ports {sym_data* sym_last sym_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {sym_data* sym_last sym_valid}]

# LLRs
set_input_delay {*}$core_outside -max 4.2 [get_ports {llr_data* llr_last llr_valid}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {llr_data* llr_last llr_valid}]
set_output_delay {*}$core_outside -max 4.2 [get_ports llr_credit]
set_output_delay {*}$core_outside -min 0.0 [get_ports llr_credit]

# estimates
set_input_delay {*}$core_outside -max 4.6 [get_ports est_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports est_ready]
set_output_delay {*}$core_outside -max 4.6 [get_ports {est_data* est_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {est_data* est_valid}]

# scan chains
# Chain 0 runs on chan_clk and chains 1 to 7 on core_clk. The scan ports get
# 4.2 ns outside the block in both modes, which also holds at the functional
# period, because the flops time their scan input whatever scan_en holds.
set_input_delay {*}$chan_outside -max 4.2 [get_ports {scan_in[0]}]
set_input_delay {*}$chan_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$chan_outside -max 4.2 [get_ports {scan_out[0]}]
set_output_delay {*}$chan_outside -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$core_outside -max 4.2 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max 4.2 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# CROSSINGS
# core_clk and chan_clk are asynchronous. Each crossing below is bounded by
# one period of its receiving clock, counted from the launching flop, and
# has no hold check. Any other path between the clocks stays timed as if
# synchronous, so an unplanned crossing shows as a failing path.

# synchronizer first stages
set first_stages [get_pins *stage1*/D]

# Fill toggles reach the core_clk synchronizers within one core_clk period,
# so the core sees a full buffer two or three cycles after the toggle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks chan_clk] -to $first_stages
set_false_path -hold -from [get_clocks chan_clk] -to $first_stages

# Release toggles reach the chan_clk synchronizers within one chan_clk
# period, so the writer sees a release two or three cycles after it.
set_max_delay $chan_period -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
set_false_path -hold -from [get_clocks core_clk] -to $first_stages

# The sidecar registers are written a chan_clk cycle before their buffer's
# fill toggle and read only after the synchronized toggle has changed, at
# least two core_clk cycles later. One core_clk period keeps them settled
# before that read.
set sidecars [get_cells u_writer.g_sidecar*.side_*]
set_max_delay $core_period -ignore_clock_latency -from $sidecars -to [get_clocks core_clk]
set_false_path -hold -from $sidecars -to [get_clocks core_clk]

# Sample data crosses inside the two-clock SRAMs. Their timing views hold no
# arc from the write port to the read port, so no path crosses and no
# exception is needed.

# The raw resets have no port delay. In functional mode they reach only the
# first stages of their bridges (core_rst_n on both clocks, chan_rst_n on
# chan_clk), within one period of the faster receiving clock. In shift mode
# the bypass carries them to every reset pin and on through the clear arcs,
# and they are held for many shift cycles, so one shift period bounds them.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $chan_period -ignore_clock_latency -from [get_ports chan_rst_n]
set_false_path -hold -from [get_ports chan_rst_n]
