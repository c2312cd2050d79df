--- /dev/null
+++ b/tb/nbt_reset_release_tb.sv
@@ -0,0 +1,503 @@
+`timescale 1ns/1ps
+
+// Releases each reset with the first stage of one of its synchronizers held
+// at its old value for one edge, as a flop that went metastable on the pin's
+// rise can settle, and counts the AXI handshakes and responses at the pins.
+// The forces reach inside the top, so this bench runs on the RTL alone.
+module nbt_reset_release_tb;
+
+  localparam logic [1:0] OKAY = 2'b00;
+  localparam logic [15:0] REG_ID = 16'h0000;
+  localparam logic [15:0] REG_STATUS = 16'h0004;
+  localparam logic [15:0] REG_TONE_ENABLE = 16'h0008;
+  localparam logic [15:0] REG_FREQUENCY = 16'h1040;
+  localparam logic [15:0] REG_FRAME_COUNT = 16'h1104;
+  localparam int WATCH_CYCLES = 60;
+  localparam int OFFSETS = 4;
+  localparam int LAST_ACCEPT_EDGE = 7;
+
+  localparam int ORDER_SAME = 0;
+  localparam int ORDER_RESET_FIRST = 1;
+  localparam int ORDER_CLEAR_FIRST = 2;
+
+  logic core_clk;
+  logic axi_clk;
+  logic core_rst_n;
+  logic axi_rst_n;
+  logic [127:0] s_axis_tdata;
+  logic s_axis_tvalid;
+  logic s_axis_tlast;
+  wire s_axis_tready;
+  wire [127:0] m_axis_tdata;
+  wire m_axis_tvalid;
+  wire m_axis_tlast;
+  logic m_axis_tready;
+  logic [15:0] s_axi_awaddr;
+  logic [2:0] s_axi_awprot;
+  logic s_axi_awvalid;
+  wire s_axi_awready;
+  logic [31:0] s_axi_wdata;
+  logic [3:0] s_axi_wstrb;
+  logic s_axi_wvalid;
+  wire s_axi_wready;
+  wire [1:0] s_axi_bresp;
+  wire s_axi_bvalid;
+  logic s_axi_bready;
+  logic [15:0] s_axi_araddr;
+  logic [2:0] s_axi_arprot;
+  logic s_axi_arvalid;
+  wire s_axi_arready;
+  wire [31:0] s_axi_rdata;
+  wire [1:0] s_axi_rresp;
+  wire s_axi_rvalid;
+  logic s_axi_rready;
+  logic scan_en;
+  logic test_mode;
+  logic [12:0] scan_in;
+  wire [12:0] scan_out;
+
+  nbt_top dut (
+    .core_clk(core_clk),
+    .axi_clk(axi_clk),
+    .core_rst_n(core_rst_n),
+    .axi_rst_n(axi_rst_n),
+    .s_axis_tdata(s_axis_tdata),
+    .s_axis_tvalid(s_axis_tvalid),
+    .s_axis_tlast(s_axis_tlast),
+    .s_axis_tready(s_axis_tready),
+    .m_axis_tdata(m_axis_tdata),
+    .m_axis_tvalid(m_axis_tvalid),
+    .m_axis_tlast(m_axis_tlast),
+    .m_axis_tready(m_axis_tready),
+    .s_axi_awaddr(s_axi_awaddr),
+    .s_axi_awprot(s_axi_awprot),
+    .s_axi_awvalid(s_axi_awvalid),
+    .s_axi_awready(s_axi_awready),
+    .s_axi_wdata(s_axi_wdata),
+    .s_axi_wstrb(s_axi_wstrb),
+    .s_axi_wvalid(s_axi_wvalid),
+    .s_axi_wready(s_axi_wready),
+    .s_axi_bresp(s_axi_bresp),
+    .s_axi_bvalid(s_axi_bvalid),
+    .s_axi_bready(s_axi_bready),
+    .s_axi_araddr(s_axi_araddr),
+    .s_axi_arprot(s_axi_arprot),
+    .s_axi_arvalid(s_axi_arvalid),
+    .s_axi_arready(s_axi_arready),
+    .s_axi_rdata(s_axi_rdata),
+    .s_axi_rresp(s_axi_rresp),
+    .s_axi_rvalid(s_axi_rvalid),
+    .s_axi_rready(s_axi_rready),
+    .scan_en(scan_en),
+    .test_mode(test_mode),
+    .scan_in(scan_in),
+    .scan_out(scan_out)
+  );
+
+  real period_ns;
+  int errors;
+  int trial_errors;
+  int failed_trials;
+  int trials;
+  longint axi_edge = 0;
+  bit finished;
+
+  // clocks, axi_clk divided by two and rising with core_clk
+  initial begin
+    period_ns = 7.142;
+    void'($value$plusargs("period_ns=%f", period_ns));
+    core_clk = 1'b0;
+    axi_clk = 1'b0;
+    forever begin
+      #(period_ns / 2.0);
+      core_clk = 1'b1;
+      axi_clk = !axi_clk;
+      #(period_ns / 2.0);
+      core_clk = 1'b0;
+    end
+  end
+
+  always @(posedge axi_clk) begin
+    axi_edge <= axi_edge + 1;
+    if (axi_edge > 200_000 && !finished) begin
+      $display("ERROR: watchdog expired after %0d axi_clk cycles", axi_edge);
+      $display("BENCH FAIL");
+      $finish;
+    end
+  end
+
+  function automatic void fail(input string message);
+    $display("ERROR at axi_clk edge %0d: %s", axi_edge, message);
+    errors++;
+    trial_errors++;
+  endfunction
+
+  // pin monitor
+  // The bench drives a quarter period after each rising edge and the port's
+  // outputs change on rising edges, so the values at the falling edge are
+  // those that the next rising edge takes.
+  int address_reads;
+  int address_writes;
+  int data_writes;
+  int read_responses;
+  int write_responses;
+  real read_accept_time;
+  real write_accept_time;
+  logic [31:0] read_data_seen;
+  logic [1:0] read_response_seen;
+  logic [1:0] write_response_seen;
+
+  always @(negedge axi_clk) begin
+    if (!axi_rst_n && (s_axi_arready || s_axi_awready || s_axi_wready))
+      fail("a ready output is high while axi_rst_n is asserted");
+    if (s_axi_arvalid && s_axi_arready) begin
+      address_reads++;
+      read_accept_time = $realtime + period_ns;
+    end
+    if (s_axi_awvalid && s_axi_awready) begin
+      address_writes++;
+      write_accept_time = $realtime + period_ns;
+    end
+    if (s_axi_wvalid && s_axi_wready) begin
+      data_writes++;
+      write_accept_time = $realtime + period_ns;
+    end
+    if (s_axi_rvalid && s_axi_rready) begin
+      read_responses++;
+      read_data_seen = s_axi_rdata;
+      read_response_seen = s_axi_rresp;
+      if (read_responses > address_reads)
+        fail($sformatf("read response %0d with %0d read addresses accepted", read_responses, address_reads));
+    end
+    if (s_axi_bvalid && s_axi_bready) begin
+      write_responses++;
+      write_response_seen = s_axi_bresp;
+      if (write_responses > address_writes || write_responses > data_writes)
+        fail($sformatf("write response %0d with %0d addresses and %0d data accepted", write_responses, address_writes, data_writes));
+    end
+  end
+
+  function automatic void clear_counts();
+    address_reads = 0;
+    address_writes = 0;
+    data_writes = 0;
+    read_responses = 0;
+    write_responses = 0;
+  endfunction
+
+  // synchronizer outputs, time of each rise
+  real edge_one_time;
+  real axi_reset_rise;
+  real axi_clear_rise;
+  real core_reset_rise;
+  real core_clear_rise;
+
+  always @(posedge dut.u_reset_control.axi_reset_n)
+    axi_reset_rise = $realtime;
+  always @(posedge dut.u_reset_control.axi_reset_sync_n)
+    axi_clear_rise = $realtime;
+  always @(posedge dut.u_reset_control.core_reset_n)
+    core_reset_rise = $realtime;
+  always @(posedge dut.u_reset_control.core_reset_sync_n)
+    core_clear_rise = $realtime;
+
+  // axi_clk edge at a time, counted from E1, and core_clk edge, from C1 at E1
+  function automatic int edge_number(input real at);
+    return $rtoi((at - edge_one_time) / (2.0 * period_ns) + 0.5) + 1;
+  endfunction
+
+  function automatic int core_edge_number(input real at);
+    return $rtoi((at - edge_one_time) / period_ns + 0.5) + 1;
+  endfunction
+
+  // next rising edge and what it takes, then a quarter period on
+  bit took_read_address;
+  bit took_write_address;
+  bit took_write_data;
+  bit took_read_response;
+  bit took_write_response;
+  logic [31:0] edge_read_data;
+  logic [1:0] edge_read_response;
+  logic [1:0] edge_write_response;
+
+  task automatic next_edge();
+    @(negedge axi_clk);
+    took_read_address = s_axi_arvalid && s_axi_arready;
+    took_write_address = s_axi_awvalid && s_axi_awready;
+    took_write_data = s_axi_wvalid && s_axi_wready;
+    took_read_response = s_axi_rvalid && s_axi_rready;
+    took_write_response = s_axi_bvalid && s_axi_bready;
+    edge_read_data = s_axi_rdata;
+    edge_read_response = s_axi_rresp;
+    edge_write_response = s_axi_bresp;
+    @(posedge axi_clk);
+    #(period_ns / 2.0);
+    if (took_read_address) s_axi_arvalid = 1'b0;
+    if (took_write_address) s_axi_awvalid = 1'b0;
+    if (took_write_data) s_axi_wvalid = 1'b0;
+  endtask
+
+  // plain accesses
+  task automatic plain_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
+    int waited;
+    next_edge();
+    s_axi_araddr = address;
+    s_axi_arvalid = 1'b1;
+    waited = 0;
+    do begin
+      next_edge();
+      waited++;
+    end while (!took_read_response && waited < 2000);
+    s_axi_arvalid = 1'b0;
+    data = edge_read_data;
+    response = edge_read_response;
+    if (waited >= 2000)
+      fail($sformatf("no answer to a read of 0x%04h", address));
+  endtask
+
+  task automatic plain_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
+    int waited;
+    next_edge();
+    s_axi_awaddr = address;
+    s_axi_wdata = data;
+    s_axi_wstrb = 4'hF;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    waited = 0;
+    do begin
+      next_edge();
+      waited++;
+    end while (!took_write_response && waited < 2000);
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    response = edge_write_response;
+    if (waited >= 2000)
+      fail($sformatf("no answer to a write of 0x%04h", address));
+  endtask
+
+  task automatic wait_core_ready();
+    logic [31:0] status;
+    logic [1:0] response;
+    for (int tries = 0; tries < 400; tries++) begin
+      plain_read(REG_STATUS, status, response);
+      if (status[0]) return;
+    end
+    fail("STATUS.CORE_READY not set after the core reset");
+  endtask
+
+  // The pin rises 0.1 ns ahead of axi_clk edge E1. Unless the order is the
+  // same edge, the first stage of one synchronizer is then held at 0 from E1
+  // to just ahead of its next clock edge, so that it takes the rise one edge
+  // late. A core_clk edge comes with E1 and another halfway to E2.
+  task automatic release_with_order(input bit core, input int order);
+    @(posedge axi_clk);
+    #(2.0 * period_ns - 0.1);
+    if (core) core_rst_n = 1'b1;
+    else axi_rst_n = 1'b1;
+    @(posedge axi_clk);
+    edge_one_time = $realtime;
+    #0.01;
+    case ({core, order[1:0]})
+      {1'b0, 2'd1}: force dut.u_reset_control.u_axi_clear_sync.first_stage_n = 1'b0;
+      {1'b0, 2'd2}: force dut.u_reset_control.u_axi_reset_sync.first_stage_n = 1'b0;
+      {1'b1, 2'd1}: force dut.u_reset_control.u_core_clear_sync.first_stage_n = 1'b0;
+      {1'b1, 2'd2}: force dut.u_reset_control.u_core_reset_sync.first_stage_n = 1'b0;
+      default: ;
+    endcase
+    #(period_ns - 0.02);
+    if (!core) #(period_ns);
+    release dut.u_reset_control.u_axi_clear_sync.first_stage_n;
+    release dut.u_reset_control.u_axi_reset_sync.first_stage_n;
+    release dut.u_reset_control.u_core_clear_sync.first_stage_n;
+    release dut.u_reset_control.u_core_reset_sync.first_stage_n;
+  endtask
+
+  function automatic string order_name(input int order);
+    return order == ORDER_SAME ? "same edge" : order == ORDER_RESET_FIRST ? "reset synchronizer first" : "clear synchronizer first";
+  endfunction
+
+  function automatic void close_trial(input string name);
+    trials++;
+    if (trial_errors == 0) begin
+      $display("trial %s: pass", name);
+    end else begin
+      $display("trial %s: FAIL, %0d errors", name, trial_errors);
+      failed_trials++;
+    end
+  endfunction
+
+  // An AXI reset of 4 axi_clk cycles with the core running. From edge E1 plus
+  // the offset the master holds one read of ID, or one write of TONE_ENABLE,
+  // until it is taken.
+  task automatic axi_trial(input int order, input bit write, input int offset, input logic [31:0] id_value);
+    string name;
+    logic [31:0] data;
+    logic [1:0] response;
+    logic [31:0] value;
+    name = $sformatf("axi reset, %s, %s from E1+%0d", order_name(order), write ? "write" : "read", offset);
+    trial_errors = 0;
+    value = 32'h00A5 ^ (order << 8) ^ (offset << 12);
+    next_edge();
+    axi_rst_n = 1'b0;
+    repeat (2) next_edge();
+    clear_counts();
+    fork
+      release_with_order(1'b0, order);
+      begin
+        // E0, then E1
+        repeat (2) @(posedge axi_clk);
+        #(period_ns / 2.0);
+        repeat (offset) next_edge();
+        if (write) begin
+          s_axi_awaddr = REG_TONE_ENABLE;
+          s_axi_wdata = value;
+          s_axi_wstrb = 4'hF;
+          s_axi_awvalid = 1'b1;
+          s_axi_wvalid = 1'b1;
+        end else begin
+          s_axi_araddr = REG_ID;
+          s_axi_arvalid = 1'b1;
+        end
+        repeat (WATCH_CYCLES) next_edge();
+      end
+    join
+    s_axi_arvalid = 1'b0;
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    $display("  axi_reset_n rose at E%0d, axi_reset_sync_n at E%0d", edge_number(axi_reset_rise), edge_number(axi_clear_rise));
+
+    if (write) begin
+      if (address_writes != 1 || data_writes != 1 || write_responses != 1)
+        fail($sformatf("%s: %0d addresses, %0d data and %0d responses in %0d cycles, expected one each",
+                       name, address_writes, data_writes, write_responses, WATCH_CYCLES));
+      else if (write_response_seen != OKAY)
+        fail($sformatf("%s: response %0d", name, write_response_seen));
+      else if (edge_number(write_accept_time) > LAST_ACCEPT_EDGE)
+        fail($sformatf("%s: write taken at E%0d, after E%0d", name, edge_number(write_accept_time), LAST_ACCEPT_EDGE));
+      else
+        $display("  write address and data taken by E%0d", edge_number(write_accept_time));
+      plain_read(REG_TONE_ENABLE, data, response);
+      if (address_writes > 0 && data != {16'd0, value[15:0]})
+        fail($sformatf("%s: TONE_ENABLE reads %h after %0d accepted writes", name, data, address_writes));
+      plain_write(REG_TONE_ENABLE, 32'd0, response);
+    end else begin
+      if (address_reads != 1 || read_responses != 1)
+        fail($sformatf("%s: %0d addresses and %0d responses in %0d cycles, expected one each",
+                       name, address_reads, read_responses, WATCH_CYCLES));
+      else if (read_response_seen != OKAY || read_data_seen != id_value)
+        fail($sformatf("%s: response %0d, data %h", name, read_response_seen, read_data_seen));
+      else if (edge_number(read_accept_time) > LAST_ACCEPT_EDGE)
+        fail($sformatf("%s: read taken at E%0d, after E%0d", name, edge_number(read_accept_time), LAST_ACCEPT_EDGE));
+      else
+        $display("  read address taken at E%0d", edge_number(read_accept_time));
+    end
+    close_trial(name);
+  endtask
+
+  // A core reset of 4 axi_clk cycles. From edge E1 the master holds a read of
+  // FRAME_COUNT, which the port must not take before the core is ready, and
+  // then writes and reads a loop word.
+  task automatic core_trial(input int order);
+    string name;
+    logic [31:0] data;
+    logic [1:0] response;
+    int waited;
+    name = $sformatf("core reset, %s", order_name(order));
+    trial_errors = 0;
+    next_edge();
+    core_rst_n = 1'b0;
+    repeat (2) next_edge();
+    clear_counts();
+    fork
+      release_with_order(1'b1, order);
+      begin
+        repeat (2) @(posedge axi_clk);
+        #(period_ns / 2.0);
+        s_axi_araddr = REG_FRAME_COUNT;
+        s_axi_arvalid = 1'b1;
+        waited = 0;
+        do begin
+          next_edge();
+          waited++;
+        end while (!took_read_response && waited < 2000);
+        repeat (WATCH_CYCLES) next_edge();
+      end
+    join
+    s_axi_arvalid = 1'b0;
+    $display("  core_reset_n rose at C%0d, core_reset_sync_n at C%0d", core_edge_number(core_reset_rise), core_edge_number(core_clear_rise));
+
+    if (address_reads != 1 || read_responses != 1)
+      fail($sformatf("%s: %0d addresses and %0d responses, expected one each", name, address_reads, read_responses));
+    else if (read_response_seen != OKAY || read_data_seen != 32'd0)
+      fail($sformatf("%s: FRAME_COUNT response %0d, data %h", name, read_response_seen, read_data_seen));
+    else
+      $display("  core-side read taken at E%0d", edge_number(read_accept_time));
+    plain_read(REG_STATUS, data, response);
+    if (data != 32'd1)
+      fail($sformatf("%s: STATUS reads %h", name, data));
+    plain_write(REG_FREQUENCY, 32'h0123_4567 ^ order, response);
+    if (response != OKAY)
+      fail($sformatf("%s: loop word write response %0d", name, response));
+    plain_read(REG_FREQUENCY, data, response);
+    if (response != OKAY || data != (32'h0123_4567 ^ order))
+      fail($sformatf("%s: loop word reads %h, response %0d", name, data, response));
+    close_trial(name);
+  endtask
+
+  initial begin
+    logic [31:0] id_value;
+    logic [1:0] response;
+    errors = 0;
+    failed_trials = 0;
+    trials = 0;
+    finished = 0;
+    core_rst_n = 1'b0;
+    axi_rst_n = 1'b0;
+    s_axis_tdata = '0;
+    s_axis_tvalid = 1'b0;
+    s_axis_tlast = 1'b0;
+    m_axis_tready = 1'b1;
+    s_axi_awaddr = '0;
+    s_axi_awprot = '0;
+    s_axi_awvalid = 1'b0;
+    s_axi_wdata = '0;
+    s_axi_wstrb = '0;
+    s_axi_wvalid = 1'b0;
+    s_axi_bready = 1'b1;
+    s_axi_araddr = '0;
+    s_axi_arprot = '0;
+    s_axi_arvalid = 1'b0;
+    s_axi_rready = 1'b1;
+    scan_en = 1'b0;
+    test_mode = 1'b0;
+    scan_in = '0;
+
+    repeat (4) @(posedge axi_clk);
+    #(period_ns / 2.0);
+    core_rst_n = 1'b1;
+    axi_rst_n = 1'b1;
+    wait_core_ready();
+    plain_read(REG_ID, id_value, response);
+    if (response != OKAY || id_value[31:8] != 24'h4E4254)
+      fail($sformatf("ID reads %h, response %0d", id_value, response));
+    $display("ID %h", id_value);
+
+    for (int order = 0; order < 3; order++) begin
+      for (int offset = 0; offset < OFFSETS; offset++) begin
+        axi_trial(order, 1'b0, offset, id_value);
+        axi_trial(order, 1'b1, offset, id_value);
+      end
+    end
+    for (int order = 0; order < 3; order++)
+      core_trial(order);
+
+    finished = 1;
+    $display("%0d of %0d trials failed, %0d errors", failed_trials, trials, errors);
+    if (errors == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL");
+    $finish;
+  end
+
+endmodule
