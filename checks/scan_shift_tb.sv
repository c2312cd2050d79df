`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
    localparam int CHAINS = 13;
`else
    localparam int CHAINS = 2;
`endif

    // Each phase is longer than any chain, so every pattern passes the whole chain.
    localparam int PHASE = 1400;
    localparam int CYCLES = 3 * PHASE;
    localparam real PERIOD = 40.0;

    logic              clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;
    bit                captured [CHAINS][CYCLES + 1];
    int                length [CHAINS];
    int                failures = 0;

    always #(PERIOD / 2) clock = ~clock;

`ifdef SCAN_TOP
    nbt_top dut (
        .core_clk   (clock),
        .axi_clk    (clock),
        .core_rst_n (1'b1),
        .axi_rst_n  (1'b1),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // The coil groups' rst_n comes from the bypassed reset in test mode. It must hold while the
    // chains shift, or a scan flop is driving a reset.
    wire [3:0] group_reset_n = {dut.u_coil_group_3.rst_n, dut.u_coil_group_2.rst_n,
                                dut.u_coil_group_1.rst_n, dut.u_coil_group_0.rst_n};
    int reset_events = 0;
    always @(group_reset_n) begin
        if ($time > 0) begin
            reset_events++;
        end
    end
`else
    nbt_coil_group dut (
        .core_clk  (clock),
        .rst_n     (1'b1),
        .scan_en   (1'b1),
        .test_mode (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
    int reset_events = 0;
`endif

    // 1100 for the length, 1010 so that neighbouring flops always differ, then a walking one
    function automatic bit pattern(int cycle);
        if (cycle < PHASE) begin
            return (cycle % 4) < 2;
        end
        if (cycle < 2 * PHASE) begin
            return (cycle % 2) == 0;
        end
        return cycle == 2 * PHASE;
    endfunction

    initial begin
        int wrong;
        int measured;

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
                $fatal(1, "no stitched length given for chain %0d", chain);
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain] = pattern(0);
        end
        for (int cycle = 1; cycle <= CYCLES; cycle++) begin
            @(posedge clock);
            @(negedge clock);
            for (int chain = 0; chain < CHAINS; chain++) begin
                captured[chain][cycle] = scan_out[chain] === 1'b1;
                scan_in[chain] = pattern(cycle);
            end
        end

        // After k edges the last flop of a chain of n flops holds input bit k - n.
        for (int chain = 0; chain < CHAINS; chain++) begin
            wrong = 0;
            measured = -1;
            for (int cycle = length[chain]; cycle <= CYCLES; cycle++) begin
                if (captured[chain][cycle] != pattern(cycle - length[chain])) begin
                    wrong++;
                end
            end
            for (int cycle = 2 * PHASE; cycle <= CYCLES; cycle++) begin
                if (captured[chain][cycle]) begin
                    measured = cycle - 2 * PHASE;
                end
            end
            $display("chain %0d stitched %0d measured %0d wrong bits %0d", chain, length[chain], measured, wrong);
            if (wrong != 0 || measured != length[chain]) begin
                failures++;
            end
        end

        $display("reset pin changes during shift %0d", reset_events);
        if (failures != 0 || reset_events != 0) begin
            $display("scan shift: FAIL, %0d chains broken, %0d reset pin changes", failures, reset_events);
            $fatal(1);
        end
        $display("scan shift: PASS");
        $finish;
    end

endmodule
