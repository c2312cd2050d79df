# Speed grade g160: the constraints of nbt_coil_group.sdc with the core clock at 6.25 ns. The 140 MHz grade's layouts and views are built from nbt_coil_group.sdc, which
# stays as it is, so this copy must follow every other change made there
# (make check-grade-constraints).
# The sign-off modes and the timing-view copy set nbt_sdc_mode and nbt_sdc_views before sourcing
# this file. Read alone it gives the flow's constraints: functional clocks with scan_en and
# test_mode left free, so that the shift paths get hold repair as well.
if {![info exists nbt_sdc_mode]} {
    set nbt_sdc_mode flow
}
if {![info exists nbt_sdc_views]} {
    set nbt_sdc_views 0
}

# core clock
if {$nbt_sdc_mode eq "shift"} {
    set core_period 40.0
} else {
    set core_period 6.25
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.21 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mode
if {$nbt_sdc_mode eq "func"} {
    # functional mode: scan multiplexers pass functional data, reset synchronizers are not bypassed
    set_case_analysis 0 [get_ports scan_en]
    # functional mode: clock gates follow their enables
    set_case_analysis 0 [get_ports test_mode]
} elseif {$nbt_sdc_mode eq "shift"} {
    # shift mode: every scan flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
    # shift mode: clock gates open, reset comes straight from the top's bypassed synchronizer
    set_case_analysis 1 [get_ports test_mode]
}

# drive and load
# The timing views leave the driver out, because the top already counts its own buffer in
# front of each group pin and the clock port's driver would otherwise enter every arc.
if {!$nbt_sdc_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# port budgets
if {$nbt_sdc_mode eq "shift"} {
    set channel_budget 10.0
    set test_budget 10.0
} else {
    set channel_budget 3.0
    set test_budget 3.0
}
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# channel to the top
# rst_n is released by the top's synchronizer on core_clk, so its release is timed here as
# recovery and removal like any other input from the strip.
set channel_inputs [get_ports {rst_n sample_* phasor_* config_valid config_write config_address* config_write_data*}]
set channel_outputs [get_ports {residual_* gather_* config_ready config_read_*}]
set_input_delay {*}$core -max $channel_budget $channel_inputs
set_input_delay {*}$core -min 0.0 $channel_inputs
set_output_delay {*}$core -max $channel_budget $channel_outputs
set_output_delay {*}$core -min 0.0 $channel_outputs

# test
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay {*}$core -max $test_budget $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max $test_budget $test_outputs
set_output_delay {*}$core -min 0.0 $test_outputs
