`timescale 1ns/1ps

module nbt_register_port_tb;

  localparam int MAX_ERRORS = 20;
  localparam longint ANSWER_LIMIT = 600;
  localparam int RESET_CYCLES = 16;
  localparam int RANDOM_WRITES = 300;
  localparam int RANDOM_READS = 300;
  localparam longint WATCHDOG_CYCLES = 200_000;

  localparam logic [1:0] OKAY = 2'b00;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_HISTORY_TONE = 16'h0018;
  localparam logic [15:0] REG_NOMINAL_FREQUENCY = 16'h0080;
  localparam logic [15:0] REG_DRIFT = 16'h1080;
  localparam logic [23:0] BLOCK_CODE = 24'h4E4254;

  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic [127:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready;
  logic [15:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_arvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready;
  logic scan_en;
  logic test_mode;
  logic [12:0] scan_in;
  wire [12:0] scan_out;

  nbt_top dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef struct {
    logic [15:0] address;
    int delay;
  } address_t;

  typedef struct {
    logic [31:0] data;
    logic [3:0] strobe;
    int delay;
  } data_t;

  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
  } write_t;

  // A read answer must equal one of two values under the mask.
  typedef struct {
    logic [15:0] address;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] mask;
  } read_t;

  real period_ns;
  int seed;
  int errors;
  bit finished;
  bit armed;
  longint cycle;
  longint axi_cycle;
  longint last_progress;

  address_t write_address_queue [$];
  data_t write_data_queue [$];
  address_t read_address_queue [$];
  write_t write_expect [$];
  read_t read_expect [$];
  int writes_issued;
  int writes_answered;
  int reads_issued;
  int reads_answered;
  int write_data_accepted;
  int response_ready_percent;
  logic [31:0] register_model [0:15];
  logic [31:0] last_read_data;

  // channel monitor state
  int open_write_addresses;
  int open_write_data;
  int open_reads;
  bit write_stalled;
  bit read_stalled;
  logic [1:0] stalled_bresp;
  logic [1:0] stalled_rresp;
  logic [31:0] stalled_rdata;

  // reporting
  function automatic void fail(input string message);
    if (finished) return;
    errors++;
    $display("ERROR at %0.1f ns, core cycle %0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("register port run, seed %0d: %0d writes and %0d reads answered in %0d core cycles", seed,
               writes_answered, reads_answered, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, seed %0d, after %0d core cycles", errors, seed, cycle);
    end
    $finish;
  endfunction

  // clocks, axi_clk at half the rate with rising edges aligned
  initial begin
    period_ns = 7.142;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog expired after %0d core cycles", WATCHDOG_CYCLES));
      finish_run();
    end
  end

  // stream ports stay idle, so no residual may appear
  always @(posedge core_clk) begin
    if (armed && core_rst_n && m_axis_tvalid)
      fail("m_axis_tvalid high with no sample sent");
  end

  // channel monitor
  always @(posedge axi_clk) begin
    axi_cycle = axi_cycle + 1;
    if (!axi_rst_n) begin
      if (armed && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail("AXI4-Lite ready high while axi_rst_n is asserted");
      if (armed && (s_axi_bvalid || s_axi_rvalid))
        fail("AXI4-Lite response valid while axi_rst_n is asserted");
      open_write_addresses = 0;
      open_write_data = 0;
      open_reads = 0;
      write_stalled = 1'b0;
      read_stalled = 1'b0;
    end else if (armed) begin
      if (write_stalled && (!s_axi_bvalid || s_axi_bresp != stalled_bresp))
        fail("BVALID or BRESP changed before BREADY");
      if (read_stalled && (!s_axi_rvalid || s_axi_rresp != stalled_rresp || s_axi_rdata != stalled_rdata))
        fail("RVALID, RRESP or RDATA changed before RREADY");
      if (s_axi_bvalid && !(open_write_addresses > 0 && open_write_data > 0))
        fail("BVALID with no write address and data accepted");
      if (s_axi_rvalid && open_reads == 0)
        fail("RVALID with no read address accepted");
      if (s_axi_bvalid && s_axi_bready) begin
        open_write_addresses--;
        open_write_data--;
      end
      if (s_axi_rvalid && s_axi_rready)
        open_reads--;
      if (s_axi_awvalid && s_axi_awready)
        open_write_addresses++;
      if (s_axi_wvalid && s_axi_wready)
        open_write_data++;
      if (s_axi_arvalid && s_axi_arready)
        open_reads++;
      write_stalled = s_axi_bvalid && !s_axi_bready;
      read_stalled = s_axi_rvalid && !s_axi_rready;
      stalled_bresp = s_axi_bresp;
      stalled_rresp = s_axi_rresp;
      stalled_rdata = s_axi_rdata;
    end
  end

  // response ready, drawn for every AXI cycle
  always @(posedge axi_clk) begin
    s_axi_bready <= $urandom_range(99) < response_ready_percent;
    s_axi_rready <= $urandom_range(99) < response_ready_percent;
  end

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value,
                                              input logic [3:0] strobe);
    for (int lane = 0; lane < 4; lane++)
      if (strobe[lane])
        old_value[8 * lane +: 8] = new_value[8 * lane +: 8];
    return old_value;
  endfunction

  // answers, matched in order
  always @(posedge axi_clk) begin
    write_t write;
    read_t read;
    logic [3:0] word;
    if (armed && axi_rst_n) begin
      if (s_axi_wvalid && s_axi_wready)
        write_data_accepted++;
      if (s_axi_bvalid && s_axi_bready) begin
        last_progress = axi_cycle;
        if (write_expect.size() == 0) begin
          fail("write answered with none outstanding");
        end else begin
          write = write_expect.pop_front();
          if (s_axi_bresp != OKAY)
            fail($sformatf("write %0d of %h with %h answered %0d, expected OKAY", writes_answered, write.address,
                           write.data, s_axi_bresp));
          if (write.address >= REG_NOMINAL_FREQUENCY && write.address < REG_NOMINAL_FREQUENCY + 16'h0040) begin
            word = 4'((write.address - REG_NOMINAL_FREQUENCY) >> 2);
            register_model[word] = merge_bytes(register_model[word], write.data, write.strobe);
          end
          writes_answered++;
        end
      end
      if (s_axi_rvalid && s_axi_rready) begin
        last_progress = axi_cycle;
        last_read_data = s_axi_rdata;
        if (read_expect.size() == 0) begin
          fail("read answered with none outstanding");
        end else begin
          read = read_expect.pop_front();
          if (s_axi_rresp != OKAY)
            fail($sformatf("read %0d of %h answered %0d, expected OKAY", reads_answered, read.address, s_axi_rresp));
          else if ((s_axi_rdata & read.mask) != (read.first & read.mask)
                   && (s_axi_rdata & read.mask) != (read.second & read.mask))
            fail($sformatf("read %0d of %h returned %h, expected %h or %h (mask %h)", reads_answered, read.address,
                           s_axi_rdata, read.first, read.second, read.mask));
          reads_answered++;
        end
      end
      if ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready))
        last_progress = axi_cycle;
    end
  end

  // channel masters, each taking its own queue in order
  initial begin
    address_t entry;
    s_axi_awvalid = 1'b0;
    forever begin
      @(negedge core_clk);
      if (write_address_queue.size() == 0) continue;
      entry = write_address_queue.pop_front();
      repeat (entry.delay) @(posedge axi_clk);
      @(negedge core_clk);
      s_axi_awaddr = entry.address;
      s_axi_awvalid = 1'b1;
      do @(posedge axi_clk); while (!s_axi_awready);
      @(negedge core_clk);
      s_axi_awvalid = 1'b0;
    end
  end

  initial begin
    data_t entry;
    s_axi_wvalid = 1'b0;
    forever begin
      @(negedge core_clk);
      if (write_data_queue.size() == 0) continue;
      entry = write_data_queue.pop_front();
      repeat (entry.delay) @(posedge axi_clk);
      @(negedge core_clk);
      s_axi_wdata = entry.data;
      s_axi_wstrb = entry.strobe;
      s_axi_wvalid = 1'b1;
      do @(posedge axi_clk); while (!s_axi_wready);
      @(negedge core_clk);
      s_axi_wvalid = 1'b0;
    end
  end

  initial begin
    address_t entry;
    s_axi_arvalid = 1'b0;
    forever begin
      @(negedge core_clk);
      if (read_address_queue.size() == 0) continue;
      entry = read_address_queue.pop_front();
      repeat (entry.delay) @(posedge axi_clk);
      @(negedge core_clk);
      s_axi_araddr = entry.address;
      s_axi_arvalid = 1'b1;
      do @(posedge axi_clk); while (!s_axi_arready);
      @(negedge core_clk);
      s_axi_arvalid = 1'b0;
    end
  end

  // requests
  function automatic void post_write_address(input logic [15:0] address, input int delay = 0);
    write_address_queue.push_back('{address: address, delay: delay});
  endfunction

  function automatic void post_write_data(input logic [31:0] data, input logic [3:0] strobe = 4'hF, input int delay = 0);
    write_data_queue.push_back('{data: data, strobe: strobe, delay: delay});
  endfunction

  function automatic void expect_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    write_expect.push_back('{address: address, data: data, strobe: strobe});
    writes_issued++;
  endfunction

  function automatic void post_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                                     input int address_delay = 0, input int data_delay = 0);
    post_write_address(address, address_delay);
    post_write_data(data, strobe, data_delay);
    expect_write(address, data, strobe);
  endfunction

  function automatic void post_read(input logic [15:0] address, input logic [31:0] first, input logic [31:0] second,
                                    input logic [31:0] mask = 32'hFFFF_FFFF, input int delay = 0);
    read_address_queue.push_back('{address: address, delay: delay});
    read_expect.push_back('{address: address, first: first, second: second, mask: mask});
    reads_issued++;
  endfunction

  // Every access posted so far must be answered, with no handshake on any
  // channel missing for longer than the limit.
  task automatic wait_answered(input string what);
    last_progress = axi_cycle;
    while (writes_answered < writes_issued || reads_answered < reads_issued) begin
      @(posedge axi_clk);
      if (axi_cycle - last_progress > ANSWER_LIMIT) begin
        fail($sformatf("%s: %0d of %0d writes and %0d of %0d reads answered, nothing taken for %0d AXI cycles", what,
                       writes_answered, writes_issued, reads_answered, reads_issued, ANSWER_LIMIT));
        finish_run();
      end
    end
    @(negedge core_clk);
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    post_write(address, data);
    wait_answered($sformatf("write of %h", address));
  endtask

  task automatic read_word(input logic [15:0] address, input logic [31:0] expected);
    post_read(address, expected, expected);
    wait_answered($sformatf("read of %h", address));
  endtask

  task automatic wait_core_ready();
    for (int tries = 0; tries < 200; tries++) begin
      post_read(REG_STATUS, 32'd0, 32'd1);
      wait_answered("STATUS read");
      if (last_read_data[0]) return;
      repeat (8) @(posedge axi_clk);
    end
    fail("STATUS.CORE_READY not set after the core reset");
    finish_run();
  endtask

  // read and write of one word presented together
  task automatic together_trial(input logic [15:0] address, input logic [31:0] old_value, input logic [31:0] new_value);
    post_read(address, old_value, new_value);
    post_write(address, new_value);
    wait_answered($sformatf("read and write of %h presented together", address));
    read_word(address, new_value);
  endtask

  task automatic directed_trials();
    int data_before;

    // The block takes a read and a write in turn, so after a read the write
    // goes first, and after a write the read goes first while the write's
    // data waits.
    write_word(REG_DRIFT + 16'd36, 32'h0BAD_CAFE);
    read_word(REG_DRIFT + 16'd36, 32'h0BAD_CAFE);
    together_trial(REG_DRIFT + 16'd36, 32'h0BAD_CAFE, 32'h1357_9BDF);
    write_word(REG_DRIFT + 16'd36, 32'h2468_ACE0);
    together_trial(REG_DRIFT + 16'd36, 32'h2468_ACE0, 32'h0F0F_F0F0);
    write_word(REG_DRIFT + 16'd36, 32'd0);

    // data before its address, with a read answered in between
    write_word(REG_HISTORY_TONE, 32'd3);
    data_before = write_data_accepted;
    post_write_data(32'd12);
    expect_write(REG_HISTORY_TONE, 32'd12);
    for (longint waited = 0; waited < ANSWER_LIMIT && write_data_accepted == data_before; waited++)
      @(posedge axi_clk);
    if (write_data_accepted == data_before)
      fail("write data offered without its address not accepted");
    post_read(REG_ID, {BLOCK_CODE, 8'd0}, {BLOCK_CODE, 8'd0}, 32'hFFFF_FF00);
    last_progress = axi_cycle;
    while (reads_answered < reads_issued && axi_cycle - last_progress <= ANSWER_LIMIT)
      @(posedge axi_clk);
    if (reads_answered < reads_issued)
      fail("read beside held write data not answered");
    @(negedge core_clk);
    post_write_address(REG_HISTORY_TONE);
    wait_answered("write whose data was accepted before a read");
    read_word(REG_HISTORY_TONE, 32'd12);

    // next write's data offered while BREADY holds the last answer
    response_ready_percent = 0;
    repeat (2) @(posedge axi_clk);
    @(negedge core_clk);
    post_write(REG_HISTORY_TONE, 32'd5);
    for (longint waited = 0; waited < ANSWER_LIMIT && !s_axi_bvalid; waited++)
      @(posedge axi_clk);
    if (!s_axi_bvalid)
      fail("write with BREADY low not answered");
    @(negedge core_clk);
    data_before = write_data_accepted;
    post_write_data(32'd10);
    expect_write(REG_HISTORY_TONE, 32'd10);
    repeat (8) @(posedge axi_clk);
    response_ready_percent = 100;
    last_progress = axi_cycle;
    while ((writes_answered < writes_issued - 1 || write_data_accepted == data_before)
           && axi_cycle - last_progress <= ANSWER_LIMIT)
      @(posedge axi_clk);
    if (write_data_accepted == data_before)
      fail("write data offered while BREADY held the last answer not accepted after it");
    @(negedge core_clk);
    post_write_address(REG_HISTORY_TONE);
    wait_answered("write whose data was offered while BREADY held the last answer");
    read_word(REG_HISTORY_TONE, 32'd10);
    write_word(REG_HISTORY_TONE, 32'd0);
  endtask

  // Writes to NOMINAL_FREQUENCY[0..7] and reads of words 8 to 15, ID and
  // STATUS, on independent channels with random delays and response ready.
  task automatic random_traffic();
    logic [31:0] data;
    logic [3:0] strobe;
    logic [15:0] address;
    int word;

    for (int t = 0; t < 16; t++) begin
      register_model[t] = $urandom;
      write_word(REG_NOMINAL_FREQUENCY + 16'(4 * t), register_model[t]);
    end
    response_ready_percent = $urandom_range(90, 30);

    for (int i = 0; i < RANDOM_WRITES; i++) begin
      address = REG_NOMINAL_FREQUENCY + 16'(4 * $urandom_range(7));
      data = $urandom;
      strobe = 4'($urandom_range(15));
      post_write(address, data, strobe, $urandom_range(6), $urandom_range(6));
    end
    for (int i = 0; i < RANDOM_READS; i++) begin
      word = $urandom_range(9);
      if (word == 8)
        post_read(REG_ID, {BLOCK_CODE, 8'd0}, {BLOCK_CODE, 8'd0}, 32'hFFFF_FF00, $urandom_range(6));
      else if (word == 9)
        post_read(REG_STATUS, 32'd1, 32'd1, 32'hFFFF_FFFF, $urandom_range(6));
      else
        post_read(REG_NOMINAL_FREQUENCY + 16'(4 * (8 + word)), register_model[8 + word], register_model[8 + word],
                  32'hFFFF_FFFF, $urandom_range(6));
    end
    wait_answered("random traffic");

    response_ready_percent = 100;
    for (int t = 0; t < 16; t++)
      read_word(REG_NOMINAL_FREQUENCY + 16'(4 * t), register_model[t]);
  endtask

  initial begin
    // Start released and assert half a nanosecond later, so the falling edge
    // clears every asynchronously reset flop before the first clock edge. Test
    // mode passes the reset pins through until then, since in two-state
    // simulation a reset net that starts low never falls.
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    test_mode = 1'b1;
    #0.5;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    cycle = 0;
    axi_cycle = 0;
    errors = 0;
    finished = 1'b0;
    armed = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    response_ready_percent = 100;
    writes_issued = 0;
    writes_answered = 0;
    reads_issued = 0;
    reads_answered = 0;
    write_data_accepted = 0;
    open_write_addresses = 0;
    open_write_data = 0;
    open_reads = 0;
    write_stalled = 1'b0;
    read_stalled = 1'b0;
    last_progress = 0;
    last_read_data = '0;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // no output is judged until the resets have acted at two core edges
    @(posedge core_clk);
    @(posedge core_clk);
    armed = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;

    wait_core_ready();
    directed_trials();
    random_traffic();
    finish_run();
  end

endmodule
