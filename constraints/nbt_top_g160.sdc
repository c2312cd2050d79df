# Speed grade g160: the constraints of nbt_top.sdc with the core clock at 6.25 ns and the AXI
# clock at 12.5 ns. The 140 MHz grade's layouts and views are built from nbt_top.sdc, which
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

# clocks
# axi_clk is core_clk divided by two at the chip clock generator with rising edges aligned.
# Both are defined on their own ports with a fixed phase, so transfers between them are timed.
if {$nbt_sdc_mode eq "shift"} {
    set core_period 40.0
    set axi_period 40.0
} else {
    set core_period 6.25
    set axi_period 12.5
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 0.21 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk axi_clk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mode
if {$nbt_sdc_mode eq "func"} {
    # functional mode: scan multiplexers pass functional data
    set_case_analysis 0 [get_ports scan_en]
    # functional mode: reset synchronizers in use, clock gates follow their enables
    set_case_analysis 0 [get_ports test_mode]
} elseif {$nbt_sdc_mode eq "shift"} {
    # shift mode: every scan flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
    # shift mode: reset synchronizers bypassed, clock gates open
    set_case_analysis 1 [get_ports test_mode]
} else {
    # test_mode is a static mode pin that changes only between the modes, so the flow does not
    # time its setup. Timed, its bypass paths into every reset pin bind at the core period, and
    # placement repair strings the reset net across the strip for paths that only the shift mode
    # has, at 40 ns. A case analysis would remove these paths as well, but repair then leaves
    # the net of test_mode unbuffered, which sign-off still holds to the slew limit.
    set_false_path -setup -from [get_ports test_mode]
    # scan_en stays free so that hold repair reaches the shift paths. It only changes under the
    # 40 ns shift clock, whose setup the shift mode checks, so the flow times its hold alone.
    set_false_path -setup -from [get_ports scan_en]
    # Sign-off reads up to 20% more wire capacitance at the slow corner than the flow's
    # estimate, so the flow keeps every net 20% under the library's 300 fF limit.
    set_max_capacitance 0.24 [current_design]
}

# drive and load
# The timing views leave the driver out, since the chip counts its own buffer in front of each
# pin and the clock port's driver would otherwise enter every arc.
if {!$nbt_sdc_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# port budgets
if {$nbt_sdc_mode eq "shift"} {
    set sample_budget 10.0
    set residual_budget 10.0
    set register_budget 10.0
    set core_test_budget 10.0
    set axi_test_budget 10.0
} else {
    set sample_budget 2.9
    set residual_budget 3.6
    set register_budget 6.4
    set core_test_budget [expr {$core_period / 2}]
    set axi_test_budget [expr {$axi_period / 2}]
}
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# samples in, AXI4-Stream
set sample_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set sample_outputs [get_ports s_axis_tready]
set_input_delay {*}$core -max $sample_budget $sample_inputs
set_input_delay {*}$core -min 0.0 $sample_inputs
set_output_delay {*}$core -max $sample_budget $sample_outputs
set_output_delay {*}$core -min 0.0 $sample_outputs

# residual out, AXI4-Stream
set residual_inputs [get_ports m_axis_tready]
set residual_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core -max $residual_budget $residual_inputs
set_input_delay {*}$core -min 0.0 $residual_inputs
set_output_delay {*}$core -max $residual_budget $residual_outputs
set_output_delay {*}$core -min 0.0 $residual_outputs

# registers, AXI4-Lite
set register_inputs [get_ports {s_axi_awaddr* s_axi_awprot* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arprot* s_axi_arvalid s_axi_rready}]
set register_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi -max $register_budget $register_inputs
set_input_delay {*}$axi -min 0.0 $register_inputs
set_output_delay {*}$axi -max $register_budget $register_outputs
set_output_delay {*}$axi -min 0.0 $register_outputs

# test
# Scan bit 8 is the AXI chain. The other bits belong to the coil groups and the top's core chains.
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set_input_delay {*}$core -max $core_test_budget $core_test_inputs
set_input_delay {*}$core -min 0.0 $core_test_inputs
set_output_delay {*}$core -max $core_test_budget $core_test_outputs
set_output_delay {*}$core -min 0.0 $core_test_outputs
set_input_delay {*}$axi -max $axi_test_budget [get_ports {scan_in[8]}]
set_input_delay {*}$axi -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$axi -max $axi_test_budget [get_ports {scan_out[8]}]
set_output_delay {*}$axi -min 0.0 [get_ports {scan_out[8]}]

# asynchronous resets
# The raw resets are asserted at any time and reach the synchronizers' clear pins (every flop's
# through the bypass in test mode). Their assertion is bounded to one core period and their
# removal is not checked, because the release that matters is the synchronizers' own output.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
