`timescale 1ns / 1ps

module reset_unknowns_tb;

    localparam real CORE_PERIOD = 7.142;
    localparam int RESET_AXI_CYCLES = 4;
    localparam int RUN_CYCLES = 400;

    logic core_clk = 1'b0;
    logic axi_clk = 1'b0;
    logic core_rst_n = 1'b1;
    logic axi_rst_n = 1'b1;

    wire         s_axis_tready;
    wire [127:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tlast;
    wire         s_axi_awready;
    wire         s_axi_wready;
    wire [1:0]   s_axi_bresp;
    wire         s_axi_bvalid;
    wire         s_axi_arready;
    wire [31:0]  s_axi_rdata;
    wire [1:0]   s_axi_rresp;
    wire         s_axi_rvalid;
    wire [12:0]  scan_out;

    // axi_clk is core_clk divided by two, rising edges aligned
    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always @(posedge core_clk) axi_clk <= ~axi_clk;

    // Every ready input is held low, so that a valid flag that no reset cleared keeps its value
    // instead of being cleared by a handshake.
    nbt_top dut (
        .core_clk      (core_clk),
        .axi_clk       (axi_clk),
        .core_rst_n    (core_rst_n),
        .axi_rst_n     (axi_rst_n),
        .s_axis_tdata  (128'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tlast  (1'b0),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (1'b0),
        .s_axi_awaddr  (16'd0),
        .s_axi_awprot  (3'd0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b0),
        .s_axi_araddr  (16'd0),
        .s_axi_arprot  (3'd0),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b0),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (13'd0),
        .scan_out      (scan_out)
    );

    // control outputs of the top and of every coil group
    wire [7:0] top_controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axi_awready,
                               s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
    wire [15:0] group_controls = {
        dut.u_coil_group_3.residual_valid, dut.u_coil_group_3.gather_valid,
        dut.u_coil_group_3.config_ready, dut.u_coil_group_3.config_read_valid,
        dut.u_coil_group_2.residual_valid, dut.u_coil_group_2.gather_valid,
        dut.u_coil_group_2.config_ready, dut.u_coil_group_2.config_read_valid,
        dut.u_coil_group_1.residual_valid, dut.u_coil_group_1.gather_valid,
        dut.u_coil_group_1.config_ready, dut.u_coil_group_1.config_read_valid,
        dut.u_coil_group_0.residual_valid, dut.u_coil_group_0.gather_valid,
        dut.u_coil_group_0.config_ready, dut.u_coil_group_0.config_read_valid};
    localparam string TOP_NAMES [8] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "s_axi_awready",
                                        "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"};
    localparam string GROUP_NAMES [4] = '{"residual_valid", "gather_valid", "config_ready", "config_read_valid"};

    int unknown_before;
    int unknown_samples = 0;
    int ready_seen = 0;

    task automatic judge(int cycle);
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            if ($isunknown(top_controls[7 - bit_index])) begin
                unknown_samples++;
                if (unknown_samples <= 20) begin
                    $display("unknown %s in cycle %0d after release", TOP_NAMES[bit_index], cycle);
                end
            end
        end
        for (int group = 0; group < 4; group++) begin
            for (int signal = 0; signal < 4; signal++) begin
                if ($isunknown(group_controls[4 * group + 3 - signal])) begin
                    unknown_samples++;
                    if (unknown_samples <= 20) begin
                        $display("unknown u_coil_group_%0d.%s in cycle %0d after release", group,
                                 GROUP_NAMES[signal], cycle);
                    end
                end
            end
        end
    endtask

    // Every register starts unknown. Both resets fall together a quarter cycle after a rising
    // edge and are held for the specification's minimum of four axi_clk cycles.
    initial begin
        repeat (2) @(posedge axi_clk);
        unknown_before = $countbits({top_controls, group_controls}, 1'bx);
        #(CORE_PERIOD / 4);
        core_rst_n = 1'b0;
        axi_rst_n = 1'b0;
        repeat (RESET_AXI_CYCLES) @(posedge axi_clk);
        #(CORE_PERIOD / 4);
        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;

        for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
            @(negedge core_clk);
            judge(cycle);
            if (s_axis_tready === 1'b1) begin
                ready_seen++;
            end
        end

        // A start with every control output known means the run was not four-state from X.
        $display("control outputs unknown before reset %0d of 24", unknown_before);
        $display("control outputs judged %0d cycles, unknown samples %0d, s_axis_tready high in %0d cycles",
                 RUN_CYCLES, unknown_samples, ready_seen);
        if (unknown_before == 0 || unknown_samples != 0 || ready_seen == 0) begin
            $display("reset unknowns: FAIL");
            $error("control outputs unknown after reset");
        end else begin
            $display("reset unknowns: PASS");
        end
        $finish;
    end

endmodule
