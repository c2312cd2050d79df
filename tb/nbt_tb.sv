`timescale 1ns/1ps

module nbt_tb;

  localparam int MAX_CONFIG = 1024;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_REGISTERS = 4096;
  localparam int MAX_FRAMES = MAX_BEATS;
  localparam int MAX_ERRORS = 20;
  localparam int LATENCY_LIMIT = 80;
  localparam int FRAME_LIMIT = 64;
  localparam int SWEEP_CYCLES = 256;
  localparam int IDLE_CYCLES = 300;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_TONE_ENABLE = 16'h0008;
  localparam logic [15:0] REG_NOTCH_ENABLE = 16'h000C;
  localparam logic [15:0] REG_LOOP_GAIN = 16'h0010;
  localparam logic [15:0] REG_LOCK_THRESHOLD = 16'h0014;
  localparam logic [15:0] REG_HISTORY_TONE = 16'h0018;
  localparam logic [15:0] REG_STEP_SHIFT_LOW = 16'h0020;
  localparam logic [15:0] REG_STEP_SHIFT_HIGH = 16'h0024;
  localparam logic [15:0] REG_NOMINAL_FREQUENCY = 16'h0080;
  localparam logic [15:0] REG_PHASE = 16'h1000;
  localparam logic [15:0] REG_FREQUENCY = 16'h1040;
  localparam logic [15:0] REG_DRIFT = 16'h1080;
  localparam logic [15:0] REG_LAST_ERROR = 16'h10C0;
  localparam logic [15:0] REG_FREQUENCY_HISTORY_POINTER = 16'h1100;
  localparam logic [15:0] REG_FRAME_COUNT = 16'h1104;
  localparam logic [15:0] REG_FRAME_STATUS = 16'h1108;
  localparam logic [15:0] REG_FREQUENCY_HISTORY = 16'h2000;
  localparam logic [15:0] REG_AMPLITUDE_HISTORY = 16'h4000;
  localparam logic [15:0] REG_AMPLITUDE_HISTORY_TONE = 16'h4800;
  localparam logic [15:0] REG_AMPLITUDE_HISTORY_POINTER = 16'h4804;
  localparam logic [15:0] REG_AMPLITUDE_HISTORY_CONTROL = 16'h4808;
  localparam logic [31:0] ID_VALUE = 32'h4E42_5401;

  localparam logic [1:0] CHECK_EXACT = 2'd0;
  localparam logic [1:0] CHECK_SAMPLE = 2'd1;
  localparam logic [1:0] CHECK_LAST = 2'd2;

  localparam int PACE_ALWAYS = 0;
  localparam int PACE_EVERY_16 = 1;
  localparam int PACE_BURST_8 = 2;
  localparam int PACE_GAP_INSIDE = 3;
  localparam int PACE_EARLY_FIRST = 4;
  localparam int PACE_RANDOM = 5;
  localparam int PACE_WORKLOAD = 6;
  localparam int PACE_MIX = 7;

  localparam int WORD_PHASE = 0;
  localparam int WORD_FREQUENCY = 1;
  localparam int WORD_DRIFT = 2;
  localparam int WORD_LAST_ERROR = 3;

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

  typedef struct packed {
    logic [127:0] data;
    logic last;
    logic [127:0] expect_data;
    logic expect_last;
    logic [1:0] check;
    int gap;
    int frame;
    int index;
  } beat_t;

  typedef struct packed {
    logic [127:0] data;
    logic last;
    logic [127:0] expect_data;
    logic expect_last;
    logic [1:0] check;
    longint accepted;
    int index;
  } pending_t;

  typedef struct packed {
    logic [31:0] phase;
    logic [31:0] frequency;
    logic [31:0] drift;
    logic [31:0] last_error;
  } loop_t;

  // run state
  real period_ns;
  string test_name;
  string case_name;
  longint cycle;
  longint watchdog_limit;
  int errors;
  bit armed;
  bit finished;

  // case files
  logic [31:0] case_counts [0:3];
  logic [47:0] case_config [0:MAX_CONFIG-1];
  logic [131:0] case_input [0:MAX_BEATS-1];
  logic [131:0] case_expected [0:MAX_BEATS-1];
  logic [47:0] case_registers [0:MAX_REGISTERS-1];
  int config_count;
  int beat_count;
  int register_count;
  int frame_count;
  int frame_first [0:MAX_FRAMES-1];
  int frame_length [0:MAX_FRAMES-1];

  // stream source, sink and scoreboard
  beat_t play_queue [$];
  pending_t pending [$];
  int source_idle;
  bit source_accepted;
  bit source_drop_on_reset;
  bit stream_junk;
  bit stream_junk_before;
  int sink_ready_percent;
  longint sink_block_until;
  int frame_position;
  int full_frames;
  longint samples_accepted;
  longint residuals_received;
  longint residuals_compared;
  longint last_ready_low;
  longint max_latency;
  longint core_reset_seen;
  longint last_frame_end;
  bit residual_stalled;
  logic [127:0] stalled_data;
  logic stalled_last;
  longint frame_start [0:MAX_FRAMES-1];
  loop_t loop_snapshot [0:15];
  loop_t loop_before [0:15];
  loop_t trial_words;
  logic [31:0] trial_gains;
  logic [7:0] frequency_pointer;
  logic [7:0] amplitude_pointer [0:3];
  int tracked_tone;
  int landed_before;
  int landed_after;
  int frame_pace [0:MAX_FRAMES-1];
  event frame_end;

  // register port
  bit axi_busy;
  bit request_pending;
  bit request_write;
  bit request_check;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [3:0] request_strobe;
  logic [31:0] request_expected;
  logic [31:0] request_mask;
  int request_limit;
  int request_address_delay;
  int request_data_delay;
  logic [31:0] reply_data;
  logic [1:0] reply_response;
  bit reply_done;
  int response_ready_percent;
  int open_write_addresses;
  int open_write_data;
  int open_reads;
  bit write_stalled;
  bit read_stalled;
  logic [1:0] stalled_bresp;
  logic [1:0] stalled_rresp;
  logic [31:0] stalled_rdata;
  realtime address_accept_time;
  realtime reset_assert_time;
  realtime reset_release_time;
  bit access_aborted;
  bit background_stop;
  bit background_running;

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
    if (errors == 0 && play_queue.size() == 0 && pending.size() == 0) begin
      $display("run %s: %0d core cycles, %0d samples accepted, %0d residuals received, %0d compared", test_name,
               cycle, samples_accepted, residuals_received, residuals_compared);
      $display("BENCH PASS");
    end else begin
      if (errors == 0)
        $display("ERROR: %0d beats still queued and %0d residuals outstanding at the end", play_queue.size(), pending.size());
      $display("BENCH FAIL: %0d errors in run %s after %0d core cycles", errors, test_name, cycle);
    end
    $finish;
  endfunction

  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // clocks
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

  // stream monitor and scoreboard
  always @(posedge core_clk) begin
    pending_t entry;
    beat_t beat;
    bit sample_taken;
    bit residual_taken;
    longint latency;

    cycle = cycle + 1;
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog expired after %0d core cycles", watchdog_limit));
      finish_run();
    end

    sample_taken = armed && core_rst_n && s_axis_tvalid && s_axis_tready;
    residual_taken = armed && core_rst_n && m_axis_tvalid && m_axis_tready;

    if (armed && !core_rst_n) begin
      if (s_axis_tready)
        fail("s_axis_tready high while core_rst_n is asserted");
      if (m_axis_tvalid)
        fail("m_axis_tvalid high while core_rst_n is asserted");
      pending.delete();
      frame_position = 0;
      full_frames = 0;
      core_reset_seen = cycle;
    end else if (armed && s_axis_tready && cycle - core_reset_seen <= SWEEP_CYCLES) begin
      fail($sformatf("s_axis_tready high %0d cycles after core_rst_n, before the initialization sweep can have ended",
                     cycle - core_reset_seen));
    end

    if (residual_stalled && core_rst_n) begin
      if (!m_axis_tvalid || m_axis_tdata != stalled_data || m_axis_tlast != stalled_last)
        fail("m_axis_tvalid, tdata or tlast changed while tvalid was high and tready low");
    end
    residual_stalled = armed && core_rst_n && m_axis_tvalid && !m_axis_tready;
    stalled_data = m_axis_tdata;
    stalled_last = m_axis_tlast;

    if (residual_taken) begin
      if (pending.size() == 0) begin
        fail($sformatf("residual beat %0d %h with no sample outstanding", m_axis_tlast, m_axis_tdata));
      end else begin
        entry = pending.pop_front();
        check_residual(entry);
        latency = cycle - entry.accepted;
        if (entry.accepted > last_ready_low) begin
          if (latency > max_latency)
            max_latency = latency;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("latency of beat %0d is %0d cycles, over %0d", entry.index, latency, LATENCY_LIMIT));
        end
        residuals_received++;
      end
    end
    if (!m_axis_tready)
      last_ready_low = cycle;

    if (sample_taken) begin
      if (play_queue.size() == 0) begin
        fail("s_axis accepted a beat that the bench did not offer");
      end else begin
        beat = play_queue.pop_front();
        if (frame_position == 0 && pending.size() > 4)
          fail($sformatf("first beat of a frame accepted with %0d beats held", pending.size()));
        entry.data = beat.data;
        entry.last = beat.last;
        entry.expect_data = beat.expect_data;
        entry.expect_last = beat.expect_last;
        entry.check = beat.check;
        entry.accepted = cycle;
        entry.index = beat.index;
        pending.push_back(entry);
        samples_accepted++;
        if (frame_position == 0 && beat.frame >= 0 && beat.frame < MAX_FRAMES)
          frame_start[beat.frame] = cycle;
        if (beat.last || frame_position == 3) begin
          if (frame_position == 3)
            full_frames++;
          frame_position = 0;
          last_frame_end = cycle;
          -> frame_end;
        end else begin
          frame_position++;
        end
      end
      source_idle = 0;
      source_accepted = 1'b1;
    end

    if (armed && pending.size() > 8)
      fail($sformatf("%0d beats held between s_axis and m_axis, over eight", pending.size()));
  end

  function automatic void check_residual(input pending_t entry);
    logic [128:0] expected;
    logic [128:0] seen;
    seen = {m_axis_tlast, m_axis_tdata};
    case (entry.check)
      CHECK_EXACT: expected = {entry.expect_last, entry.expect_data};
      CHECK_SAMPLE: expected = {entry.last, entry.data};
      default: expected = {entry.last, seen[127:0]};
    endcase
    residuals_compared++;
    if (seen != expected)
      fail($sformatf("residual mismatch on beat %0d (check %0d): expected %h, seen %h",
                     entry.index, entry.check, expected, seen));
  endfunction

  // stream drivers
  // Inputs change on the falling edge so that gated or buffered clocks in a
  // netlist never race them.
  always @(negedge core_clk) begin
    if (stream_junk) begin
      s_axis_tvalid = 1'($urandom_range(1));
      s_axis_tlast = 1'($urandom_range(1));
      s_axis_tdata = random_data();
      m_axis_tready = 1'($urandom_range(1));
    end else begin
      if (stream_junk_before)
        s_axis_tvalid = 1'b0;
      if (!core_rst_n && source_drop_on_reset) begin
        play_queue.delete();
        s_axis_tvalid = 1'b0;
        source_accepted = 1'b0;
      end
      if (source_accepted) begin
        s_axis_tvalid = 1'b0;
        source_accepted = 1'b0;
      end
      if (!s_axis_tvalid) begin
        if (play_queue.size() > 0 && source_idle >= play_queue[0].gap) begin
          s_axis_tvalid = 1'b1;
          s_axis_tdata = play_queue[0].data;
          s_axis_tlast = play_queue[0].last;
        end else begin
          source_idle++;
        end
      end
      m_axis_tready = cycle >= sink_block_until && $urandom_range(99) < sink_ready_percent;
    end
    stream_junk_before = stream_junk;
    s_axi_bready = $urandom_range(99) < response_ready_percent;
    s_axi_rready = $urandom_range(99) < response_ready_percent;
  end

  // register port monitor
  always @(posedge axi_clk) begin
    bit write_answer;
    bit read_answer;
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
      write_answer = open_write_addresses > 0 && open_write_data > 0;
      read_answer = open_reads > 0;
      if (s_axi_bvalid && !write_answer)
        fail("BVALID with no write address and data accepted");
      if (s_axi_rvalid && !read_answer)
        fail("RVALID with no read address accepted");
      if (s_axi_bvalid && s_axi_bready && write_answer) begin
        open_write_addresses--;
        open_write_data--;
      end
      if (s_axi_rvalid && s_axi_rready && read_answer)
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

  // register master
  // One process drives the port and the tasks only post requests to it, so the
  // access code is built once instead of at every call.
  task automatic serve_read();
    int waited;
    bit accepted;
    accepted = 1'b0;
    reply_done = 1'b0;
    reply_data = '0;
    reply_response = '0;
    address_accept_time = -1.0;
    @(negedge core_clk);
    s_axi_araddr = request_address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        access_aborted = 1'b1;
        break;
      end
      if (s_axi_arready) begin
        accepted = 1'b1;
        address_accept_time = $realtime;
        break;
      end
      if (++waited > request_limit) break;
    end
    @(negedge core_clk);
    s_axi_arvalid = 1'b0;
    waited = 0;
    while (accepted && !access_aborted) begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        access_aborted = 1'b1;
        break;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        reply_data = s_axi_rdata;
        reply_response = s_axi_rresp;
        reply_done = 1'b1;
        break;
      end
      if (++waited > request_limit) break;
    end
    if (!reply_done && !access_aborted)
      fail($sformatf("read of %h: no %s within %0d AXI cycles", request_address, accepted ? "response" : "ARREADY", request_limit));
  endtask

  task automatic serve_write();
    int waited;
    bit address_done;
    bit data_done;
    address_done = 1'b0;
    data_done = 1'b0;
    reply_done = 1'b0;
    reply_data = '0;
    reply_response = '0;
    address_accept_time = -1.0;
    waited = 0;
    @(negedge core_clk);
    forever begin
      s_axi_awaddr = request_address;
      s_axi_awvalid = !address_done && waited >= request_address_delay;
      s_axi_wdata = request_data;
      s_axi_wstrb = request_strobe;
      s_axi_wvalid = !data_done && waited >= request_data_delay;
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        access_aborted = 1'b1;
        break;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1'b1;
        address_accept_time = $realtime;
      end
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1'b1;
      if (address_done && data_done) break;
      if (++waited > request_limit + request_address_delay + request_data_delay) break;
      @(negedge core_clk);
    end
    @(negedge core_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    waited = 0;
    while (address_done && data_done && !access_aborted) begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        access_aborted = 1'b1;
        break;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        reply_response = s_axi_bresp;
        reply_done = 1'b1;
        break;
      end
      if (++waited > request_limit) break;
    end
    if (!reply_done && !access_aborted)
      fail($sformatf("write of %h: no %s within %0d AXI cycles", request_address,
                     address_done && data_done ? "response" : "AWREADY and WREADY", request_limit));
  endtask

  initial begin
    request_pending = 1'b0;
    forever begin
      wait (request_pending);
      access_aborted = 1'b0;
      if (request_write)
        serve_write();
      else
        serve_read();
      if (reply_done && request_check) begin
        if (request_write && reply_response != map_response(request_address, 1'b1, request_strobe))
          fail($sformatf("write of %h to %h with strobes %b answered %0d, expected %0d", request_data, request_address,
                         request_strobe, reply_response, map_response(request_address, 1'b1, request_strobe)));
        else if (!request_write && reply_response != map_response(request_address, 1'b0, 4'hF))
          fail($sformatf("read of %h answered %0d, expected %0d", request_address, reply_response,
                         map_response(request_address, 1'b0, 4'hF)));
        else if (!request_write && (reply_data & request_mask) != (request_expected & request_mask))
          fail($sformatf("read of %h returned %h, expected %h (mask %h)", request_address, reply_data,
                         request_expected, request_mask));
      end
      @(negedge core_clk);
      request_pending = 1'b0;
    end
  end

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 input logic [3:0] strobe, input bit check, input logic [31:0] expected,
                                 input logic [31:0] mask, input int limit, input int address_delay = 0,
                                 input int data_delay = 0);
    while (axi_busy)
      @(posedge axi_clk);
    axi_busy = 1'b1;
    request_write = write;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request_check = check;
    request_expected = expected;
    request_mask = mask;
    request_limit = limit;
    request_address_delay = address_delay;
    request_data_delay = data_delay;
    request_pending = 1'b1;
    wait (!request_pending);
    axi_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit done, input int limit = 600);
    register_access(1'b0, address, 0, 4'hF, 1'b0, 0, 0, limit);
    data = reply_data;
    response = reply_response;
    done = reply_done;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit done, input int limit = 600,
                           input int address_delay = 0, input int data_delay = 0);
    register_access(1'b1, address, data, strobe, 1'b0, 0, 0, limit, address_delay, data_delay);
    response = reply_response;
    done = reply_done;
  endtask

  // expected response from the map
  function automatic logic [1:0] map_response(input logic [15:0] byte_address, input bit write, input logic [3:0] strobe);
    bit read_only;
    logic [15:0] address;
    logic [15:0] offset;
    read_only = 1'b0;
    address = byte_address & 16'hFFFC;
    offset = address & 16'h0FFF;
    if (address == REG_ID || address == REG_STATUS || address == REG_FREQUENCY_HISTORY_POINTER || address == REG_FRAME_COUNT)
      read_only = 1'b1;
    else if (address >= REG_TONE_ENABLE && address <= REG_HISTORY_TONE)
      ;
    else if (address == REG_STEP_SHIFT_LOW || address == REG_STEP_SHIFT_HIGH || address == REG_FRAME_STATUS)
      ;
    else if (address >= REG_NOMINAL_FREQUENCY && address < 16'h00C0)
      ;
    else if (address >= REG_PHASE && address < 16'h1100)
      ;
    else if (address >= REG_FREQUENCY_HISTORY && address < 16'h2800)
      read_only = 1'b1;
    else if (address >= 16'h4000 && address < 16'h8000 && (offset < 16'h0800 || offset == 16'h0804))
      read_only = 1'b1;
    else if (address >= 16'h4000 && address < 16'h8000 && (offset == 16'h0800 || offset == 16'h0808))
      ;
    else
      return DECERR;
    if (write && read_only) return SLVERR;
    if (write && address >= 16'h1000 && strobe != 4'hF) return SLVERR;
    return OKAY;
  endfunction

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    register_access(1'b0, address, 0, 4'hF, 1'b1, expected, mask, 600);
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, 0, 4'hF, 1'b1, 0, 0, 600);
    data = reply_data;
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                              input int limit = 600);
    register_access(1'b1, address, data, strobe, 1'b1, 0, 0, limit);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    for (int tries = 0; tries < 400; tries++) begin
      read_value(REG_STATUS, status);
      if (status[0]) return;
      repeat (4) @(posedge axi_clk);
    end
    fail("STATUS.CORE_READY not set after the core reset");
  endtask

  // resets
  task automatic pulse_reset(input bit core, input bit axi, input int axi_cycles = 4);
    reset_assert_time = $realtime;
    reset_release_time = $realtime + 2.0 * period_ns * axi_cycles;
    if (core) core_rst_n = 1'b0;
    if (axi) axi_rst_n = 1'b0;
    #(2.0 * period_ns * axi_cycles);
    if (core) core_rst_n = 1'b1;
    if (axi) axi_rst_n = 1'b1;
  endtask

  function automatic realtime sweep_end();
    return reset_release_time + SWEEP_CYCLES * period_ns;
  endfunction

  // drop beats not yet offered
  function automatic void source_cut();
    while (play_queue.size() > (s_axis_tvalid ? 1 : 0))
      void'(play_queue.pop_back());
  endfunction

  task automatic quarter_after_edge();
    @(posedge core_clk);
    #(period_ns / 4.0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // case files
  function automatic void load_case(input string name);
    string folder;
    int errors_before;
    folder = {"tests/cases/", name, "/"};
    errors_before = errors;
    for (int i = 0; i < 4; i++)
      case_counts[i] = '1;
    for (int i = 0; i < MAX_CONFIG; i++)
      case_config[i] = '1;
    for (int i = 0; i < MAX_BEATS; i++) begin
      case_input[i] = '1;
      case_expected[i] = '1;
    end
    for (int i = 0; i < MAX_REGISTERS; i++)
      case_registers[i] = '1;
    $readmemh({folder, "counts.hex"}, case_counts);
    for (int i = 0; i < 4; i++) begin
      if (case_counts[i] == '1) begin
        fail($sformatf("case %s: counts.hex missing or short", name));
        finish_run();
      end
    end
    config_count = int'(case_counts[0]);
    beat_count = int'(case_counts[1]);
    register_count = int'(case_counts[3]);
    if (config_count > MAX_CONFIG || beat_count > MAX_BEATS || register_count > MAX_REGISTERS || beat_count == 0) begin
      fail($sformatf("case %s: counts %0d %0d %0d beyond the bench's arrays", name, config_count, beat_count, register_count));
      finish_run();
    end
    if (case_counts[2] != case_counts[1]) begin
      fail($sformatf("case %s: %0d input beats but %0d expected residuals", name, case_counts[1], case_counts[2]));
      finish_run();
    end
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "input.hex"}, case_input);
    $readmemh({folder, "expected.hex"}, case_expected);
    $readmemh({folder, "registers.hex"}, case_registers);
    for (int i = 0; i < config_count; i++)
      if (case_config[i] == '1) fail($sformatf("case %s: config.hex line %0d missing", name, i + 1));
    for (int i = 0; i < beat_count; i++) begin
      if (case_input[i][131:129] != 0) fail($sformatf("case %s: input.hex line %0d missing or malformed", name, i + 1));
      if (case_expected[i][131:129] != 0) fail($sformatf("case %s: expected.hex line %0d missing or malformed", name, i + 1));
    end
    if (beat_count < MAX_BEATS && (case_input[beat_count] != '1 || case_expected[beat_count] != '1))
      fail($sformatf("case %s: beat files longer than counts.hex says", name));
    for (int i = 0; i < register_count; i++)
      if (case_registers[i] == '1) fail($sformatf("case %s: registers.hex line %0d missing", name, i + 1));
    if (errors > errors_before) finish_run();

    frame_count = 0;
    for (int i = 0, position = 0; i < beat_count; i++) begin
      if (position == 0) begin
        frame_first[frame_count] = i;
        frame_length[frame_count] = 0;
        frame_count++;
      end
      frame_length[frame_count - 1]++;
      if (case_input[i][128] || position == 3) position = 0;
      else position++;
    end
    $display("case %s: %0d configuration writes, %0d beats in %0d frames, %0d register checks", name,
             config_count, beat_count, frame_count, register_count);
  endfunction

  task automatic apply_config(input logic [15:0] low = 16'h0000, input logic [15:0] high = 16'hFFFF);
    for (int i = 0; i < config_count; i++)
      if (case_config[i][47:32] >= low && case_config[i][47:32] <= high)
        write_expect(case_config[i][47:32], case_config[i][31:0]);
  endtask

  task automatic check_case_registers();
    for (int i = 0; i < register_count; i++)
      read_expect(case_registers[i][47:32], case_registers[i][31:0]);
  endtask

  function automatic logic [31:0] config_value(input logic [15:0] address, input logic [31:0] otherwise);
    logic [31:0] value;
    value = otherwise;
    for (int i = 0; i < config_count; i++)
      if (case_config[i][47:32] == address)
        value = case_config[i][31:0];
    return value;
  endfunction

  function automatic logic [31:0] field_mask(input logic [15:0] byte_address);
    logic [15:0] offset;
    offset = byte_address & 16'h0FFC;
    case (byte_address & 16'hFFFC)
      REG_STATUS: return 32'h0000_0001;
      REG_TONE_ENABLE, REG_NOTCH_ENABLE: return 32'h0000_FFFF;
      REG_LOOP_GAIN: return 32'h1F1F_1F1F;
      REG_LOCK_THRESHOLD: return 32'h000F_FFFF;
      REG_HISTORY_TONE: return 32'h0000_000F;
      REG_FREQUENCY_HISTORY_POINTER: return 32'h0000_00FF;
      REG_FRAME_STATUS: return 32'h0000_0003;
      default: ;
    endcase
    if (byte_address >= 16'h4000 && byte_address < 16'h8000) begin
      if (offset == 16'h0800) return 32'h0000_000F;
      if (offset == 16'h0804) return 32'h0000_00FF;
      if (offset == 16'h0808) return 32'h0000_0001;
    end
    return 32'hFFFF_FFFF;
  endfunction

  // pacing
  function automatic int pace_of_frame(input int pace, input int frame);
    int block;
    if (pace == PACE_WORKLOAD) begin
      if (frame < 40) return PACE_ALWAYS;
      block = ((frame - 40) / 8) % 6;
      case (block)
        0: return PACE_EVERY_16;
        1: return PACE_BURST_8;
        2: return PACE_GAP_INSIDE;
        3: return PACE_EARLY_FIRST;
        4: return PACE_RANDOM;
        default: return PACE_ALWAYS;
      endcase
    end
    if (pace == PACE_MIX) begin
      block = (frame / 6) % 6;
      case (block)
        0: return PACE_ALWAYS;
        1: return PACE_EVERY_16;
        2: return PACE_RANDOM;
        3: return PACE_BURST_8;
        4: return PACE_EARLY_FIRST;
        default: return PACE_GAP_INSIDE;
      endcase
    end
    return pace;
  endfunction

  function automatic int gap_of_beat(input int pace, input int position, input int frame);
    case (pace)
      PACE_EVERY_16: return 15;
      PACE_BURST_8: return position == 0 && frame % 2 == 0 ? 150 : 0;
      PACE_GAP_INSIDE: return position == 2 ? 250 : 15;
      PACE_EARLY_FIRST: return position == 0 ? 2 : 15;
      PACE_RANDOM: return $urandom_range(99) < 5 ? 150 : $urandom_range(40);
      default: return 0;
    endcase
  endfunction

  function automatic void push_beat(input logic [128:0] sample, input logic [128:0] expected, input logic [1:0] check,
                           input int gap, input int frame, input int index);
    beat_t beat;
    beat.data = sample[127:0];
    beat.last = sample[128];
    beat.expect_data = expected[127:0];
    beat.expect_last = expected[128];
    beat.check = check;
    beat.gap = gap;
    beat.frame = frame;
    beat.index = index;
    play_queue.push_back(beat);
  endfunction

  // whole frames of the loaded case
  function automatic void push_frames(input int first, input int count, input int pace, input logic [1:0] check,
                             input int serial_base = -1);
    int frame;
    int serial;
    int frame_pace_now;
    for (int f = 0; f < count; f++) begin
      frame = first + f;
      serial = serial_base >= 0 ? serial_base + f : -1;
      frame_pace_now = pace_of_frame(pace, frame);
      if (serial >= 0 && serial < MAX_FRAMES)
        frame_pace[serial] = frame_pace_now;
      for (int b = 0; b < frame_length[frame]; b++)
        push_beat(case_input[frame_first[frame] + b][128:0], case_expected[frame_first[frame] + b][128:0], check,
                  gap_of_beat(frame_pace_now, b, frame), b == 0 ? serial : -1, frame_first[frame] + b);
    end
  endfunction

  task automatic wait_drain(input int limit = 200000);
    int waited;
    waited = 0;
    while (play_queue.size() > 0 || pending.size() > 0 || s_axis_tvalid) begin
      @(posedge core_clk);
      if (++waited > limit) begin
        fail($sformatf("stream did not drain: %0d beats queued, %0d residuals outstanding", play_queue.size(), pending.size()));
        finish_run();
      end
    end
    wait_cycles(IDLE_CYCLES);
  endtask

  task automatic wait_accepted(input int remaining, input int limit = 20000);
    int waited;
    waited = 0;
    while (play_queue.size() > remaining || (remaining == 0 && s_axis_tvalid)) begin
      @(posedge core_clk);
      if (++waited > limit) begin
        fail("source beats not accepted in time");
        finish_run();
      end
    end
  endtask

  // start of every run
  task automatic power_up(input int axi_cycles);
    repeat (axi_cycles) @(posedge axi_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  task automatic clean_start(input bit apply);
    quarter_after_edge();
    pulse_reset(1'b1, 1'b1);
    wait_core_ready();
    if (apply) apply_config();
  endtask

  // loop words
  function automatic logic [15:0] loop_address(input int word, input int tone);
    case (word)
      WORD_PHASE: return REG_PHASE + 16'(4 * tone);
      WORD_FREQUENCY: return REG_FREQUENCY + 16'(4 * tone);
      WORD_DRIFT: return REG_DRIFT + 16'(4 * tone);
      default: return REG_LAST_ERROR + 16'(4 * tone);
    endcase
  endfunction

  function automatic logic [31:0] gain_term(input logic [4:0] shift, input longint value);
    longint scaled;
    if (shift == 0) return 32'd0;
    scaled = (value * 64'sd1048576) >>> shift;
    return scaled[31:0];
  endfunction

  function automatic loop_t loop_step(input loop_t old, input longint error, input logic [31:0] gains);
    loop_t next;
    longint last_error;
    last_error = longint'(signed'(old.last_error[23:0]));
    next.phase = old.phase + old.frequency + gain_term(gains[4:0], error);
    next.frequency = old.frequency + old.drift + gain_term(gains[12:8], error) + gain_term(gains[20:16], error - last_error);
    next.drift = old.drift + gain_term(gains[28:24], error);
    next.last_error = error[31:0];
    return next;
  endfunction

  function automatic logic [31:0] loop_word(input loop_t words, input int word);
    case (word)
      WORD_PHASE: return words.phase;
      WORD_FREQUENCY: return words.frequency;
      WORD_DRIFT: return words.drift;
      default: return words.last_error;
    endcase
  endfunction

  function automatic loop_t with_word(input loop_t words, input int word, input logic [31:0] value);
    loop_t changed;
    changed = words;
    case (word)
      WORD_PHASE: changed.phase = value;
      WORD_FREQUENCY: changed.frequency = value;
      WORD_DRIFT: changed.drift = value;
      default: changed.last_error = value;
    endcase
    return changed;
  endfunction

  task automatic read_loop(input int tone, output loop_t words);
    read_value(loop_address(WORD_PHASE, tone), words.phase);
    read_value(loop_address(WORD_FREQUENCY, tone), words.frequency);
    read_value(loop_address(WORD_DRIFT, tone), words.drift);
    read_value(loop_address(WORD_LAST_ERROR, tone), words.last_error);
  endtask

  // background register traffic
  task automatic background_reads(input bit watch_frame_count);
    logic [31:0] value;
    logic [31:0] previous;
    logic [15:0] address;
    previous = 0;
    background_running = 1'b1;
    while (!background_stop) begin
      if (watch_frame_count) begin
        read_value(REG_FRAME_COUNT, value);
        if (value < previous)
          fail($sformatf("FRAME_COUNT went back from %0d to %0d", previous, value));
        if (value > full_frames)
          fail($sformatf("FRAME_COUNT %0d ahead of the %0d frames accepted", value, full_frames));
        previous = value;
      end else begin
        address = $urandom_range(1) ? REG_ID : REG_STATUS;
        read_expect(address, address == REG_ID ? ID_VALUE : 32'd1);
      end
      wait_cycles(40 + $urandom_range(200));
    end
    background_running = 1'b0;
  endtask

  task automatic stop_background();
    background_stop = 1'b1;
    while (background_running)
      @(posedge core_clk);
    background_stop = 1'b0;
  endtask

  task automatic tready_windows(input int low_cycles, input int spacing);
    background_running = 1'b1;
    while (!background_stop) begin
      wait_cycles(spacing);
      sink_block_until = cycle + low_cycles;
    end
    background_running = 1'b0;
  endtask

  function automatic void print_figures();
    longint total;
    int intervals;
    total = 0;
    intervals = 0;
    for (int f = 2; f < frame_count && f < MAX_FRAMES; f++) begin
      if (frame_pace[f] == PACE_ALWAYS && frame_pace[f - 1] == PACE_ALWAYS && frame_pace[f - 2] == PACE_ALWAYS) begin
        total += frame_start[f] - frame_start[f - 1];
        intervals++;
      end
    end
    if (intervals == 0) begin
      fail("no frames from a source that always has data, so no frame_cycles figure");
      return;
    end
    $display("FIGURE frame_cycles %0.2f", real'(total) / intervals);
    $display("FIGURE latency_cycles %0d", max_latency);
    if (real'(total) / intervals > FRAME_LIMIT)
      fail($sformatf("mean frame period %0.2f cycles over %0d", real'(total) / intervals, FRAME_LIMIT));
  endfunction

  // runs

  task automatic run_workload();
    load_case(case_name);
    clean_start(1'b1);
    push_frames(0, frame_count, PACE_WORKLOAD, CHECK_EXACT, 0);
    background_stop = 1'b0;
    fork
      background_reads(1'b1);
    join_none
    wait_drain();
    stop_background();
    check_case_registers();
    read_expect(REG_FRAME_COUNT, full_frames);
    print_figures();
  endtask

  task automatic run_case();
    load_case(case_name);
    clean_start(1'b1);
    push_frames(0, frame_count, PACE_MIX, CHECK_EXACT);
    while (play_queue.size() > beat_count / 2)
      @(posedge core_clk);
    sink_ready_percent = 70;
    wait_drain();
    sink_ready_percent = 100;
    check_case_registers();
  endtask

  // Back-to-back updates, so each tone's next phasor leaves 64 cycles after
  // the last one, the shortest time in which the loop must have written back.
  task automatic run_round_trip();
    longint total;
    int intervals;
    load_case(case_name);
    clean_start(1'b1);
    push_frames(0, frame_count, PACE_ALWAYS, CHECK_EXACT, 0);
    wait_drain();
    check_case_registers();
    read_expect(REG_FRAME_COUNT, full_frames);

    total = 0;
    intervals = 0;
    for (int f = 1; f < frame_count && f < MAX_FRAMES; f++) begin
      total += frame_start[f] - frame_start[f - 1];
      intervals++;
    end
    if (intervals == 0 || total > longint'(intervals) * FRAME_LIMIT)
      fail($sformatf("updates not back to back: %0d cycles for %0d frames", total, intervals));
    $display("round trip: %0d updates, %0.2f cycles apart, %0d residuals compared", full_frames,
             real'(total) / intervals, residuals_compared);
  endtask

  task automatic wait_settled(input int idle);
    wait_accepted(0);
    while (pending.size() > 0)
      @(posedge core_clk);
    wait_cycles(idle);
  endtask

  // FREQUENCY[t] is raised by a step and PHASE[t] lowered by it between frames
  // 1 and 2, so the rebuild phase theta + w of update 2, and with it the
  // residuals of frame 3, stay those of the case only if update 2 reads both
  // written words. The first two updates after a core reset see the cleared
  // estimates, so they hold whenever LOCK_THRESHOLD is not zero. The loop then
  // adds FREQUENCY to PHASE and leaves FREQUENCY, whichever side of the loop's
  // read the FREQUENCY write falls.
  task automatic early_read_trial(input int tone, input int delay, input logic [31:0] step);
    logic [31:0] phase;
    logic [31:0] frequency;
    longint last_beat;
    int errors_before;

    errors_before = errors;
    wait_core_ready();
    apply_config(REG_PHASE, 16'h10FF);
    push_frames(0, 1, PACE_ALWAYS, CHECK_EXACT);
    wait_settled(100);
    read_value(loop_address(WORD_PHASE, tone), phase);
    read_value(loop_address(WORD_FREQUENCY, tone), frequency);

    push_frames(1, 1, PACE_ALWAYS, CHECK_EXACT);
    @(frame_end);
    last_beat = cycle;
    wait_cycles(6);
    write_expect(loop_address(WORD_FREQUENCY, tone), frequency + step, 4'hF, 100);
    while (cycle < last_beat + delay)
      @(posedge core_clk);
    write_expect(loop_address(WORD_PHASE, tone), phase + frequency - step, 4'hF, 100);
    read_expect(loop_address(WORD_FREQUENCY, tone), frequency + step);
    read_expect(loop_address(WORD_PHASE, tone), phase + frequency - step);
    if (cycle > last_beat + 240)
      fail($sformatf("early-read trial of tone %0d, PHASE write issued %0d cycles after the last beat: accesses ended after %0d",
                     tone, delay, cycle - last_beat));

    while (cycle < last_beat + 250)
      @(posedge core_clk);
    push_frames(2, 2, PACE_ALWAYS, CHECK_EXACT);
    wait_settled(20);
    if (errors > errors_before)
      $display("errors above in the early-read trial of tone %0d, PHASE write issued %0d cycles after the last beat",
               tone, delay);
  endtask

  // The next update reads theta and w of tones 0 to 5 while the source pauses,
  // 44 to 64 cycles after a release. The delays carry the PHASE write from
  // before these reads to the wait at count 21, and keep it clear of the
  // tone's loop read in update 1. Requests reach the core only in every second
  // core cycle, so the trials run after core resets released on either core
  // edge of an AXI cycle.
  task automatic early_read_writes();
    int first;
    if (config_value(REG_LOCK_THRESHOLD, 0) == 0)
      fail("early-read trials need a case with a nonzero LOCK_THRESHOLD");
    for (int late = 0; late < 2; late++) begin
      for (int tone = 0; tone < 6; tone++) begin
        first = 4 * tone + 20 > 30 ? 4 * tone + 20 : 30;
        for (int delay = first; delay < 60; delay += 2) begin
          @(posedge axi_clk);
          if (late == 1)
            @(posedge core_clk);
          #(period_ns / 4.0);
          pulse_reset(1'b1, 1'b0);
          early_read_trial(tone, delay, 32'h4000_0000 + 32'($urandom_range(32'h00FF_FFFF)));
        end
      end
    end
  endtask

  // The clipping case runs here because the bench is at its limit of runs.
  task automatic run_offset();
    run_case();
    case_name = "clipping";
    run_case();
  endtask

  task automatic run_phasor();
    run_case();
    load_case("workload");
    clean_start(1'b1);
    early_read_writes();
  endtask

  task automatic run_backpressure();
    int half;
    load_case(case_name);
    clean_start(1'b1);
    half = frame_count / 2;

    // one frame per 64 cycles
    push_frames(0, half, PACE_EVERY_16, CHECK_EXACT);
    background_stop = 1'b0;
    fork
      tready_windows(200, 600);
    join_none
    while (play_queue.size() > 0)
      @(posedge core_clk);
    stop_background();

    // random tready, full source
    sink_ready_percent = 50;
    push_frames(half, frame_count - half, PACE_ALWAYS, CHECK_EXACT);
    fork
      tready_windows(200, 900);
    join_none
    while (play_queue.size() > 0)
      @(posedge core_clk);
    stop_background();
    sink_ready_percent = 100;
    wait_drain();
    check_case_registers();
  endtask

  // short frames and missing tlast
  function automatic void push_framing_variants(input int count);
    logic [128:0] sample;
    logic [128:0] expected;
    int first;
    int short_length;
    for (int f = 0; f < count; f++) begin
      first = frame_first[f];
      if (f % 7 == 3 && frame_length[f] == 4) begin
        short_length = 1 + f % 3;
        for (int b = 0; b < short_length; b++) begin
          sample = case_input[first + b][128:0];
          expected = case_expected[first + b][128:0];
          sample[128] = b == short_length - 1;
          expected[128] = sample[128];
          push_beat(sample, expected, CHECK_EXACT, b == 0 ? 20 : 0, -1, first + b);
        end
      end
      for (int b = 0; b < frame_length[f]; b++) begin
        sample = case_input[first + b][128:0];
        expected = case_expected[first + b][128:0];
        if (f % 5 == 2 && b == 3) begin
          sample[128] = 1'b0;
          expected[128] = 1'b0;
        end
        push_beat(sample, expected, CHECK_EXACT, gap_of_beat(f % 2 ? PACE_ALWAYS : PACE_EVERY_16, b, f), -1, first + b);
      end
    end
  endfunction

  // The sweep loads FREQUENCY from NOMINAL_FREQUENCY, while a case starts from
  // the words that its own writes set, so FREQUENCY is cleared before the case's
  // core-side writes are applied again.
  task automatic restore_after_core_reset(input bit check_kept);
    logic [15:0] address;
    logic [31:0] nominal;
    if (check_kept) begin
      for (int i = 0; i < config_count; i++) begin
        address = case_config[i][47:32];
        if (address < 16'h1000 && map_response(address, 1'b1, 4'hF) == OKAY)
          read_expect(address, config_value(address, 0), field_mask(address));
      end
    end
    for (int t = 0; t < 16; t++) begin
      nominal = config_value(REG_NOMINAL_FREQUENCY + 16'(4 * t), 0);
      if (check_kept)
        read_expect(loop_address(WORD_FREQUENCY, t), nominal);
      if (nominal != 0)
        write_expect(loop_address(WORD_FREQUENCY, t), 0);
    end
    read_expect(REG_FRAME_COUNT, 0);
    read_expect(REG_FREQUENCY_HISTORY_POINTER, 0);
    for (int g = 0; g < 4; g++) begin
      read_expect(REG_AMPLITUDE_HISTORY_TONE + 16'(16'h1000 * g), 0);
      read_expect(REG_AMPLITUDE_HISTORY_POINTER + 16'(16'h1000 * g), 0);
      read_expect(REG_AMPLITUDE_HISTORY_CONTROL + 16'(16'h1000 * g), 0);
    end
    apply_config(16'h1000, 16'hFFFF);
  endtask

  task automatic run_framing();
    int frames;
    logic [31:0] status;

    // the model's framing case
    load_case(case_name);
    clean_start(1'b1);
    push_frames(0, frame_count, PACE_MIX, CHECK_EXACT);
    wait_drain();
    check_case_registers();

    // framing variants of the workload
    load_case("workload");
    frames = frame_count < 60 ? frame_count : 60;
    clean_start(1'b1);
    push_framing_variants(frames);
    wait_drain();
    read_expect(REG_FRAME_COUNT, frames);
    read_expect(REG_FRAME_STATUS, 32'd3);
    write_expect(REG_FRAME_STATUS, 32'd0);
    read_expect(REG_FRAME_STATUS, 32'd3);
    write_expect(REG_FRAME_STATUS, 32'd1);
    read_expect(REG_FRAME_STATUS, 32'd2);
    write_expect(REG_FRAME_STATUS, 32'd2);
    read_expect(REG_FRAME_STATUS, 32'd0);

    // core reset inside a frame
    clean_start(1'b1);
    push_frames(0, 2, PACE_ALWAYS, CHECK_EXACT);
    push_beat(case_input[frame_first[2]][128:0], case_expected[frame_first[2]][128:0], CHECK_EXACT, 0, -1, frame_first[2]);
    push_beat(case_input[frame_first[2] + 1][128:0], case_expected[frame_first[2] + 1][128:0], CHECK_EXACT, 0, -1, frame_first[2] + 1);
    wait_accepted(0);
    quarter_after_edge();
    fork
      pulse_reset(1'b1, 1'b0);
    join_none
    wait_cycles(2);
    for (int b = 2; b < 4; b++)
      push_beat(case_input[frame_first[2] + b][128:0], 0, CHECK_SAMPLE, 0, -1, frame_first[2] + b);
    wait_core_ready();
    wait_drain();
    read_value(REG_FRAME_STATUS, status);
    if (status[0] != 1'b1)
      fail($sformatf("FRAME_STATUS %h after a frame cut by a core reset, SHORT_FRAME expected", status));
    write_expect(REG_FRAME_STATUS, 32'd3);
    restore_after_core_reset(1'b1);
    frames = frame_count < 24 ? frame_count : 24;
    push_frames(0, frames, PACE_MIX, CHECK_EXACT);
    wait_drain();
    read_expect(REG_FRAME_COUNT, frames);
    read_expect(REG_FRAME_STATUS, 32'd0);
  endtask

  // register map
  task automatic check_reset_values();
    read_expect(REG_ID, ID_VALUE);
    read_expect(REG_STATUS, 32'd1);
    for (logic [15:0] address = REG_TONE_ENABLE; address <= REG_STEP_SHIFT_HIGH; address += 4)
      if (address != 16'h001C)
        read_expect(address, 0);
    for (int t = 0; t < 16; t++) begin
      read_expect(REG_NOMINAL_FREQUENCY + 16'(4 * t), 0);
      for (int w = 0; w < 4; w++)
        read_expect(loop_address(w, t), 0);
    end
    read_expect(REG_FREQUENCY_HISTORY_POINTER, 0);
    read_expect(REG_FRAME_COUNT, 0);
    read_expect(REG_FRAME_STATUS, 0);
    for (int i = 0; i < 256; i++)
      read_expect(REG_FREQUENCY_HISTORY + 16'(8 * i) + 16'((i % 2) * 4), 0);
    for (int g = 0; g < 4; g++) begin
      for (int i = g; i < 256; i += 9)
        read_expect(REG_AMPLITUDE_HISTORY + 16'(16'h1000 * g) + 16'(8 * i) + 16'((i % 2) * 4), 0);
      read_expect(REG_AMPLITUDE_HISTORY + 16'(16'h1000 * g) + 16'(8 * 255) + 16'd4, 0);
      read_expect(REG_AMPLITUDE_HISTORY_TONE + 16'(16'h1000 * g), 0);
      read_expect(REG_AMPLITUDE_HISTORY_POINTER + 16'(16'h1000 * g), 0);
      read_expect(REG_AMPLITUDE_HISTORY_CONTROL + 16'(16'h1000 * g), 0);
    end
  endtask

  task automatic check_access_rules();
    logic [31:0] value;
    logic [15:0] address;
    logic [1:0] read_response;
    logic [1:0] write_response;
    bit write_done;
    logic [15:0] unmapped [0:13];

    // AXI-side registers
    for (logic [15:0] a = REG_TONE_ENABLE; a <= REG_STEP_SHIFT_HIGH; a += 4) begin
      if (a == 16'h001C) continue;
      value = $urandom;
      write_expect(a, value);
      read_expect(a, value & field_mask(a));
      write_expect(a, 32'hFFFF_FFFF);
      read_expect(a, field_mask(a));
      write_expect(a, 32'd0, 4'b0101);
      read_expect(a, 32'hFF00_FF00 & field_mask(a));
      write_expect(a, 32'h1234_5678, 4'b1000);
      read_expect(a, 32'h1200_FF00 & field_mask(a));
      write_expect(a, 32'd0);
      read_expect(a, 32'd0);
    end
    for (int t = 0; t < 16; t++) begin
      address = REG_NOMINAL_FREQUENCY + 16'(4 * t);
      value = $urandom;
      write_expect(address, value);
      read_expect(address, value);
      write_expect(address, ~value, 4'b0010);
      read_expect(address, {value[31:16], ~value[15:8], value[7:0]});
      write_expect(address, 0);
    end

    // address bits 1 and 0 ignored
    read_expect(REG_ID + 16'd2, ID_VALUE);
    write_expect(REG_TONE_ENABLE + 16'd3, 32'h0000_A5A5);
    read_expect(REG_TONE_ENABLE + 16'd1, 32'h0000_A5A5);
    write_expect(REG_TONE_ENABLE + 16'd2, 32'd0);
    read_expect(REG_TONE_ENABLE, 32'd0);

    // loop words while idle
    for (int t = 0; t < 16; t++)
      for (int w = 0; w < 4; w++)
        write_expect(loop_address(w, t), 32'h0101_0101 * (4 * t + w + 1), 4'hF, 100);
    for (int t = 0; t < 16; t++)
      for (int w = 0; w < 4; w++) begin
        read_expect(loop_address(w, t), 32'h0101_0101 * (4 * t + w + 1));
        write_expect(loop_address(w, t), 0, 4'hF, 100);
      end

    // partial strobes on core-side registers
    write_expect(loop_address(WORD_FREQUENCY, 3), 32'hCAFE_F00D);
    for (int strobe = 1; strobe < 15; strobe++)
      write_expect(loop_address(strobe % 4, 3), 32'hFFFF_FFFF, 4'(strobe));
    read_expect(loop_address(WORD_FREQUENCY, 3), 32'hCAFE_F00D);
    read_expect(loop_address(WORD_PHASE, 3), 0);
    read_expect(loop_address(WORD_DRIFT, 3), 0);
    read_expect(loop_address(WORD_LAST_ERROR, 3), 0);
    write_expect(loop_address(WORD_FREQUENCY, 3), 0);
    write_expect(REG_FRAME_STATUS, 32'hFFFF_FFFF, 4'b0001);

    // coil group registers
    for (int g = 0; g < 4; g++) begin
      address = REG_AMPLITUDE_HISTORY_TONE + 16'(16'h1000 * g);
      write_expect(address, 32'(5 + g));
      read_expect(address, 32'(5 + g));
      write_expect(address, 32'hFFFF_FFFF, 4'b1110);
      read_expect(address, 32'(5 + g));
      write_expect(address + 16'd8, 32'hFFFF_FFFF);
      read_expect(address + 16'd8, 32'd1);
    end
    for (int g = 0; g < 4; g++) begin
      address = REG_AMPLITUDE_HISTORY_TONE + 16'(16'h1000 * g);
      write_expect(address, 32'hFFFF_FFFF);
      read_expect(address, 32'hF);
      write_expect(address, 0);
      write_expect(address + 16'd8, 0);
      read_expect(address, 0);
      read_expect(address + 16'd8, 0);
    end

    // read-only registers
    write_expect(REG_ID, 32'hFFFF_FFFF);
    write_expect(REG_STATUS, 32'hFFFF_FFFF);
    write_expect(REG_FREQUENCY_HISTORY_POINTER, 32'h55);
    write_expect(REG_FRAME_COUNT, 32'h55);
    write_expect(REG_FREQUENCY_HISTORY + 16'h0010, 32'h55);
    write_expect(REG_FREQUENCY_HISTORY + 16'h07FC, 32'h55);
    for (int g = 0; g < 4; g++) begin
      write_expect(REG_AMPLITUDE_HISTORY + 16'(16'h1000 * g) + 16'h0008, 32'h55);
      write_expect(REG_AMPLITUDE_HISTORY + 16'(16'h1000 * g) + 16'h07FC, 32'h55);
      write_expect(REG_AMPLITUDE_HISTORY_POINTER + 16'(16'h1000 * g), 32'h55);
    end
    read_expect(REG_ID, ID_VALUE);
    read_expect(REG_STATUS, 32'd1);
    read_expect(REG_FREQUENCY_HISTORY_POINTER, 0);
    read_expect(REG_FRAME_COUNT, 0);
    read_expect(REG_FREQUENCY_HISTORY + 16'h0010, 0);
    read_expect(REG_FREQUENCY_HISTORY + 16'h07FC, 0);
    for (int g = 0; g < 4; g++) begin
      read_expect(REG_AMPLITUDE_HISTORY + 16'(16'h1000 * g) + 16'h0008, 0);
      read_expect(REG_AMPLITUDE_HISTORY + 16'(16'h1000 * g) + 16'h07FC, 0);
      read_expect(REG_AMPLITUDE_HISTORY_POINTER + 16'(16'h1000 * g), 0);
    end

    // unmapped addresses
    unmapped = '{16'h001C, 16'h0028, 16'h007C, 16'h00C0, 16'h0FFC, 16'h110C, 16'h1200, 16'h2800,
                 16'h3000, 16'h480C, 16'h4C00, 16'h8000, 16'h8800, 16'hFFFC};
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 0);
      write_expect(unmapped[i], 32'hFFFF_FFFF);
    end
    read_expect(REG_TONE_ENABLE, 0);
    read_expect(REG_NOMINAL_FREQUENCY + 16'h003C, 0);
    read_expect(REG_FRAME_STATUS, 0);

    // address and data in either order
    axi_write(REG_HISTORY_TONE, 32'd9, 4'hF, write_response, write_done, 600, 6, 0);
    if (!write_done || write_response != OKAY) fail("write with data before address not answered OKAY");
    read_expect(REG_HISTORY_TONE, 32'd9);
    axi_write(REG_HISTORY_TONE, 32'd4, 4'hF, write_response, write_done, 600, 0, 6);
    if (!write_done || write_response != OKAY) fail("write with address before data not answered OKAY");
    read_expect(REG_HISTORY_TONE, 32'd4);
    axi_write(loop_address(WORD_DRIFT, 9), 32'h0BAD_CAFE, 4'hF, write_response, write_done, 600, 5, 0);
    if (!write_done || write_response != OKAY) fail("core-side write with data first not answered OKAY");
    read_expect(loop_address(WORD_DRIFT, 9), 32'h0BAD_CAFE);

    // read and write presented together
    axi_busy = 1'b1;
    fork
      begin
        @(negedge core_clk);
        s_axi_araddr = loop_address(WORD_DRIFT, 9);
        s_axi_arvalid = 1'b1;
        do @(posedge axi_clk); while (!s_axi_arready);
        @(negedge core_clk);
        s_axi_arvalid = 1'b0;
        do @(posedge axi_clk); while (!(s_axi_rvalid && s_axi_rready));
        read_response = s_axi_rresp;
        value = s_axi_rdata;
      end
      begin
        bit address_taken;
        bit data_taken;
        @(negedge core_clk);
        s_axi_awaddr = loop_address(WORD_DRIFT, 9);
        s_axi_awvalid = 1'b1;
        s_axi_wdata = 32'h1357_9BDF;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
        while (s_axi_awvalid || s_axi_wvalid) begin
          @(posedge axi_clk);
          address_taken = s_axi_awvalid && s_axi_awready;
          data_taken = s_axi_wvalid && s_axi_wready;
          @(negedge core_clk);
          if (address_taken) s_axi_awvalid = 1'b0;
          if (data_taken) s_axi_wvalid = 1'b0;
        end
        do @(posedge axi_clk); while (!(s_axi_bvalid && s_axi_bready));
        write_response = s_axi_bresp;
      end
    join
    @(negedge core_clk);
    axi_busy = 1'b0;
    if (read_response != OKAY || write_response != OKAY)
      fail("read and write presented together not both answered OKAY");
    if (value != 32'h0BAD_CAFE && value != 32'h1357_9BDF)
      fail($sformatf("read beside a write returned %h, neither the old nor the new value", value));
    read_expect(loop_address(WORD_DRIFT, 9), 32'h1357_9BDF);
    write_expect(loop_address(WORD_DRIFT, 9), 0);
    write_expect(REG_HISTORY_TONE, 0);
  endtask

  // loop-word trial
  task automatic loop_trial(input int offset, input int write_word, input int read_kind, input bit write_first,
                            input int frame);
    logic [31:0] written;
    logic [31:0] seen;
    logic [31:0] history_before;
    logic [31:0] history_after;
    logic [31:0] pointer;
    logic [31:0] error;
    logic [15:0] history_address;
    logic [15:0] read_address;
    logic [1:0] response;
    loop_t after;
    loop_t written_first;
    loop_t written_last;
    int group;
    int delta;
    bit done;

    group = offset % 4;
    case (write_word)
      WORD_PHASE: delta = (int'($urandom_range(65535)) - 32768) * 256;
      WORD_FREQUENCY: delta = int'($urandom_range(8191)) - 4096;
      WORD_DRIFT: delta = int'($urandom_range(255)) - 128;
      default: delta = int'($urandom_range(511)) - 256;
    endcase
    if (delta == 0) delta = 1;
    written = loop_word(trial_words, write_word) + 32'(delta);
    if (write_word == WORD_LAST_ERROR)
      written = {{8{written[23]}}, written[23:0]};

    if (read_kind == 4)
      history_address = REG_FREQUENCY_HISTORY + 16'(8 * frequency_pointer);
    else
      history_address = REG_AMPLITUDE_HISTORY + 16'(16'h1000 * group) + 16'(8 * amplitude_pointer[group]);
    if (read_kind >= 4)
      read_value(history_address, history_before);
    read_address = read_kind >= 4 ? history_address : loop_address(read_kind, tracked_tone);

    push_frames(frame, 1, offset % 2 ? PACE_ALWAYS : PACE_EARLY_FIRST, CHECK_LAST);
    @(frame_end);
    wait_cycles(offset);
    if (write_first) begin
      write_expect(loop_address(write_word, tracked_tone), written, 4'hF, 100);
      axi_read(read_address, seen, response, done, 100);
    end else begin
      axi_read(read_address, seen, response, done, 100);
      write_expect(loop_address(write_word, tracked_tone), written, 4'hF, 100);
    end
    if (done && response != OKAY)
      fail($sformatf("read of %h during tracking answered %0d", read_address, response));
    while (cycle < last_frame_end + 200)
      @(posedge core_clk);

    read_loop(tracked_tone, after);
    read_value(REG_FREQUENCY_HISTORY_POINTER, pointer);
    if (pointer[7:0] != frequency_pointer + 8'd1)
      fail($sformatf("FREQUENCY_HISTORY_POINTER %0d after one update of the history tone, %0d before", pointer, frequency_pointer));
    read_value(REG_FREQUENCY_HISTORY + 16'(8 * frequency_pointer) + 16'd4, error);
    if (read_kind >= 4)
      read_value(history_address, history_after);
    read_value(REG_AMPLITUDE_HISTORY_POINTER + 16'(16'h1000 * group), pointer);
    if (pointer[7:0] != amplitude_pointer[group] + 8'd4)
      fail($sformatf("AMPLITUDE_HISTORY_POINTER[%0d] %0d after one update, %0d before", group, pointer, amplitude_pointer[group]));
    for (int g = 0; g < 4; g++)
      amplitude_pointer[g] += 8'd4;
    frequency_pointer += 8'd1;

    // The write either replaced the loop's result or reached the RAM before the
    // loop read the word.
    written_first = loop_step(with_word(trial_words, write_word, written), longint'(signed'(error)), trial_gains);
    written_last = with_word(loop_step(trial_words, longint'(signed'(error)), trial_gains), write_word, written);
    if (after == written_last) begin
      landed_after++;
    end else if (after == written_first) begin
      landed_before++;
    end else begin
      fail($sformatf("tone %0d word %0d written %h at offset %0d: loop words %h, expected %h or %h",
                     tracked_tone, write_word, written, offset, after, written_last, written_first));
    end

    if (done && read_kind < 4 && seen != loop_word(trial_words, read_kind) && seen != loop_word(after, read_kind))
      fail($sformatf("read of tone %0d word %0d at offset %0d returned %h, neither %h before nor %h after the update",
                     tracked_tone, read_kind, offset, seen, loop_word(trial_words, read_kind), loop_word(after, read_kind)));
    if (done && read_kind >= 4 && seen != history_before && seen != history_after)
      fail($sformatf("history read of %h at offset %0d returned %h, neither %h before nor %h after the capture",
                     history_address, offset, seen, history_before, history_after));
    trial_words = after;
  endtask

  // An AXI reset cancels only the answer. A write that the core has taken is
  // still carried out, so the word must end as the write or the loop left it.
  task automatic held_write_reset(input int offset, input int delay, input int frame, inout int cut_written);
    logic [31:0] written;
    logic [31:0] pointer;
    logic [31:0] error;
    logic [1:0] response;
    loop_t previous;
    loop_t after;
    loop_t stepped;
    loop_t written_first;
    loop_t written_last;
    bit done;

    read_loop(tracked_tone, previous);
    read_value(REG_FREQUENCY_HISTORY_POINTER, pointer);
    frequency_pointer = pointer[7:0];
    written = previous.phase + 32'h0123_4567;

    push_frames(frame, 1, PACE_ALWAYS, CHECK_LAST);
    @(frame_end);
    wait_cycles(offset);
    fork
      axi_write(loop_address(WORD_PHASE, tracked_tone), written, 4'hF, response, done, 100);
      begin
        do @(posedge axi_clk); while (!(s_axi_awvalid && s_axi_awready));
        wait_cycles(delay);
        #(period_ns / 4.0);
        pulse_reset(1'b0, 1'b1);
      end
    join
    while (cycle < last_frame_end + 200)
      @(posedge core_clk);

    // the reset can also disable the tone before its update samples the configuration
    read_loop(tracked_tone, after);
    read_value(REG_FREQUENCY_HISTORY_POINTER, pointer);
    if (pointer[7:0] == frequency_pointer) begin
      if (after != previous && after != with_word(previous, WORD_PHASE, written))
        fail($sformatf("AXI reset %0d cycles into a write of PHASE[%0d] with no update: loop words %h, expected %h or %h",
                       delay, tracked_tone, after, previous, with_word(previous, WORD_PHASE, written)));
      return;
    end
    if (pointer[7:0] != frequency_pointer + 8'd1)
      fail($sformatf("FREQUENCY_HISTORY_POINTER %0d after one update of the history tone, %0d before", pointer, frequency_pointer));

    read_value(REG_FREQUENCY_HISTORY + 16'(8 * frequency_pointer) + 16'd4, error);
    stepped = loop_step(previous, longint'(signed'(error)), trial_gains);
    written_first = loop_step(with_word(previous, WORD_PHASE, written), longint'(signed'(error)), trial_gains);
    written_last = with_word(stepped, WORD_PHASE, written);
    if (after == written_last) begin
      if (!done) cut_written++;
    end else if (after != stepped && after != written_first) begin
      fail($sformatf("AXI reset %0d cycles into a write of PHASE[%0d] at offset %0d: loop words %h, expected %h, %h or %h",
                     delay, tracked_tone, offset, after, written_last, stepped, written_first));
    end
  endtask

  // Each update keeps the LOCK_THRESHOLD that it sampled at its start, also in
  // the loops of its last tones, which run after the next update has begun.
  // With every loop gain at zero a locked update adds DRIFT to FREQUENCY and a
  // held one leaves it, so the frequency history shows each update's choice.
  // PHASE advances by FREQUENCY in both.
  task automatic threshold_trial(input int delay, inout int frame, input logic [31:0] drift);
    logic [31:0] phase;
    logic [31:0] frequency;
    logic [31:0] pointer;
    logic [31:0] entry;
    logic [1:0] response;
    realtime ends [0:3];
    realtime written;
    realtime answered;
    bit done;
    bit held;
    bit locked;

    write_expect(REG_LOCK_THRESHOLD, 0);
    read_value(loop_address(WORD_PHASE, 15), phase);
    read_value(loop_address(WORD_FREQUENCY, 15), frequency);
    read_value(REG_FREQUENCY_HISTORY_POINTER, pointer);
    for (int k = 0; k < 4; k++) begin
      while (frame_length[frame % frame_count] != 4)
        frame++;
      push_frames(frame % frame_count, 1, PACE_ALWAYS, CHECK_LAST);
      frame++;
    end
    for (int k = 0; k < 3; k++) begin
      @(frame_end);
      ends[k] = $realtime;
    end
    fork
      begin
        @(frame_end);
        ends[3] = $realtime;
      end
      begin
        wait_cycles(delay);
        axi_write(REG_LOCK_THRESHOLD, 32'h000F_FFFF, 4'hF, response, done);
        written = address_accept_time;
        answered = $realtime;
      end
    join
    if (!done || response != OKAY)
      fail($sformatf("LOCK_THRESHOLD write during updates answered %0d (done %0d)", response, done));
    while (cycle < last_frame_end + 200)
      @(posedge core_clk);

    // An update of a frame whose successor was complete before the write was
    // accepted must lock, and one of a frame completed after the answer must hold.
    held = 1'b0;
    for (int k = 0; k < 4; k++) begin
      read_value(REG_FREQUENCY_HISTORY + 16'(8 * 8'(pointer[7:0] + 8'(k))), entry);
      locked = entry == frequency + drift;
      if (!locked && entry != frequency)
        fail($sformatf("threshold trial %0d, update %0d: FREQUENCY %h, expected %h locked or %h held",
                       delay, k, entry, frequency + drift, frequency));
      else if (locked && held)
        fail($sformatf("threshold trial %0d, update %0d locked after a held update", delay, k));
      else if (!locked && k < 3 && ends[k + 1] < written)
        fail($sformatf("threshold trial %0d, update %0d held, but the next frame was complete %0.1f ns before the write was accepted",
                       delay, k, written - ends[k + 1]));
      else if (locked && ends[k] > answered)
        fail($sformatf("threshold trial %0d, update %0d locked, but its frame was complete %0.1f ns after the write was answered",
                       delay, k, ends[k] - answered));
      held = held | !locked;
      phase += frequency;
      frequency = entry;
    end
    read_expect(REG_FREQUENCY_HISTORY_POINTER, 32'(8'(pointer[7:0] + 8'd4)));
    read_expect(loop_address(WORD_PHASE, 15), phase);
    read_expect(loop_address(WORD_DRIFT, 15), drift);
  endtask

  task automatic threshold_during_updates();
    logic [31:0] enables;
    int frame;
    read_value(REG_TONE_ENABLE, enables);
    write_expect(REG_TONE_ENABLE, enables | 32'h0000_8000);
    write_expect(REG_LOOP_GAIN, 0);
    write_expect(REG_HISTORY_TONE, 15);
    write_expect(loop_address(WORD_DRIFT, 15), 32'h0001_0000);
    frame = 0;
    for (int delay = 8; delay < 72; delay += 2)
      threshold_trial(delay, frame, 32'h0001_0000);
  endtask

  // A history read that meets the capture waits for the next free cycle and is
  // still answered. Requests reach the core only in every second core cycle, so
  // the sweep is repeated after core resets released on either core edge of an
  // AXI cycle, which moves the capture by one cycle against the requests.
  task automatic history_read_sweep();
    logic [31:0] enables;
    logic [31:0] phase;
    logic [31:0] frequency;
    logic [31:0] seen;
    logic [31:0] stored;
    logic [1:0] response;
    bit done;
    int frame;

    read_value(REG_TONE_ENABLE, enables);
    write_expect(REG_TONE_ENABLE, enables | 32'h0000_0001);
    write_expect(REG_LOOP_GAIN, 0);
    write_expect(REG_LOCK_THRESHOLD, 0);
    write_expect(REG_HISTORY_TONE, 0);
    frame = 0;
    for (int late = 0; late < 2; late++) begin
      @(posedge axi_clk);
      if (late == 1)
        @(posedge core_clk);
      #(period_ns / 4.0);
      pulse_reset(1'b1, 1'b0);
      wait_core_ready();
      write_expect(loop_address(WORD_DRIFT, 0), 32'h0000_1000);
      read_value(loop_address(WORD_PHASE, 0), phase);
      read_value(loop_address(WORD_FREQUENCY, 0), frequency);
      for (int offset = 0; offset < 64; offset++) begin
        while (frame_length[frame % frame_count] != 4)
          frame++;
        push_frames(frame % frame_count, 1, PACE_ALWAYS, CHECK_LAST);
        frame++;
        @(frame_end);
        wait_cycles(offset);
        axi_read(REG_FREQUENCY_HISTORY + 16'(8 * offset), seen, response, done, 100);
        while (cycle < last_frame_end + 120)
          @(posedge core_clk);
        phase += frequency;
        frequency += 32'h0000_1000;
        read_value(REG_FREQUENCY_HISTORY + 16'(8 * offset), stored);
        if (stored != frequency)
          fail($sformatf("frequency history entry %0d holds %h, expected %h", offset, stored, frequency));
        if (done && (response != OKAY || (seen != 0 && seen != stored)))
          fail($sformatf("history read %0d cycles after the last beat answered %0d with %h, expected 0 or %h",
                         offset, response, seen, stored));
      end
      read_expect(REG_FREQUENCY_HISTORY_POINTER, 64);
      read_expect(loop_address(WORD_PHASE, 0), phase);
      read_expect(loop_address(WORD_DRIFT, 0), 32'h0000_1000);
    end
  endtask

  // Reads of a coil group's registers leave them as written, whatever data the
  // last write on the port carried.
  task automatic group_register_reads();
    logic [15:0] address;
    for (int g = 0; g < 4; g++) begin
      address = REG_AMPLITUDE_HISTORY_TONE + 16'(16'h1000 * g);
      write_expect(address, 32'(9 + g));
      write_expect(address + 16'd8, 32'd1);
      write_expect(REG_HISTORY_TONE, 32'd6);
      for (int i = 0; i < 2; i++) begin
        read_expect(address, 32'(9 + g));
        read_expect(address + 16'd8, 32'd1);
      end
    end
  endtask

  task automatic run_registers();
    int cut_written;
    logic [1:0] response;
    logic [31:0] value;
    logic [31:0] enables;
    logic [31:0] pointer;
    bit done;
    int disabled_tone;
    int frame;
    int read_kind;

    // accesses during the sweep
    quarter_after_edge();
    fork
      pulse_reset(1'b1, 1'b1);
    join_none
    #(8.0 * period_ns + period_ns / 4.0);
    read_expect(REG_STATUS, 32'd0);
    read_expect(REG_ID, ID_VALUE);
    axi_read(loop_address(WORD_PHASE, 0), value, response, done);
    if (!done || response != OKAY || value != 0)
      fail($sformatf("core-side read during the sweep answered %0d with %h", response, value));
    if (address_accept_time < sweep_end())
      fail($sformatf("core-side read accepted %0.1f ns after the core reset ended, before the sweep can have ended",
                     address_accept_time - reset_release_time));
    wait_core_ready();

    // a write to a read-only core-side word also waits for CORE_READY
    quarter_after_edge();
    fork
      pulse_reset(1'b1, 1'b0);
    join_none
    #(8.0 * period_ns + period_ns / 4.0);
    axi_write(REG_FRAME_COUNT, 32'h55, 4'hF, response, done);
    if (!done || response != SLVERR)
      fail($sformatf("write to FRAME_COUNT during the sweep answered %0d, expected %0d", response, SLVERR));
    if (address_accept_time < sweep_end())
      fail($sformatf("write to FRAME_COUNT accepted %0.1f ns after the core reset ended, before the sweep can have ended",
                     address_accept_time - reset_release_time));
    wait_core_ready();

    check_reset_values();
    check_access_rules();

    // registers case
    load_case(case_name);
    clean_start(1'b1);
    push_frames(0, frame_count, PACE_MIX, CHECK_EXACT);
    wait_drain();
    check_case_registers();

    // frame status flags
    write_expect(REG_FRAME_STATUS, 32'd3);
    read_expect(REG_FRAME_STATUS, 0);
    push_beat({1'b1, case_input[0][127:0]}, 0, CHECK_LAST, 0, -1, -1);
    wait_drain();
    read_expect(REG_FRAME_STATUS, 32'd1);
    for (int b = 0; b < 4; b++)
      push_beat({1'b0, case_input[b][127:0]}, 0, CHECK_LAST, 0, -1, -1);
    wait_drain();
    read_expect(REG_FRAME_STATUS, 32'd3);
    write_expect(REG_FRAME_STATUS, 32'd1);
    read_expect(REG_FRAME_STATUS, 32'd2);
    write_expect(REG_FRAME_STATUS, 32'd2);
    read_expect(REG_FRAME_STATUS, 32'd0);

    // tracked tone
    // LOCK_THRESHOLD is set to zero so that every update steps the loop and a
    // trial has only the two outcomes checked below.
    read_value(REG_TONE_ENABLE, enables);
    tracked_tone = 5;
    for (int t = 0; t < 16; t++)
      if (enables[t]) tracked_tone = t;
    disabled_tone = tracked_tone == 0 ? 1 : tracked_tone - 1;
    enables[tracked_tone] = 1'b1;
    enables[disabled_tone] = 1'b0;
    write_expect(REG_TONE_ENABLE, enables);
    write_expect(REG_LOCK_THRESHOLD, 0);
    write_expect(REG_HISTORY_TONE, tracked_tone);
    for (int g = 0; g < 4; g++) begin
      write_expect(REG_AMPLITUDE_HISTORY_TONE + 16'(16'h1000 * g), tracked_tone);
      write_expect(REG_AMPLITUDE_HISTORY_CONTROL + 16'(16'h1000 * g), 0);
    end
    read_value(REG_LOOP_GAIN, trial_gains);

    // writes while the source pauses
    push_beat(case_input[frame_first[0]][128:0], 0, CHECK_LAST, 0, -1, -1);
    push_beat(case_input[frame_first[0] + 1][128:0], 0, CHECK_LAST, 0, -1, -1);
    wait_drain();
    read_loop(tracked_tone, trial_words);
    write_expect(loop_address(WORD_FREQUENCY, tracked_tone), trial_words.frequency + 32'd77, 4'hF, 100);
    read_expect(loop_address(WORD_FREQUENCY, tracked_tone), trial_words.frequency + 32'd77);
    write_expect(loop_address(WORD_PHASE, disabled_tone), 32'h4000_0000, 4'hF, 100);
    write_expect(loop_address(WORD_DRIFT, disabled_tone), 32'h0000_0123, 4'hF, 100);
    push_beat(case_input[frame_first[0] + 2][128:0], 0, CHECK_LAST, 0, -1, -1);
    push_beat(case_input[frame_first[0] + 3][128:0], 0, CHECK_LAST, 0, -1, -1);
    push_frames(1, 3, PACE_ALWAYS, CHECK_LAST);
    wait_drain();
    read_expect(loop_address(WORD_PHASE, disabled_tone), 32'h4000_0000);
    read_expect(loop_address(WORD_DRIFT, disabled_tone), 32'h0000_0123);

    // offset sweep
    read_loop(tracked_tone, trial_words);
    read_value(REG_FREQUENCY_HISTORY_POINTER, pointer);
    frequency_pointer = pointer[7:0];
    for (int g = 0; g < 4; g++) begin
      read_value(REG_AMPLITUDE_HISTORY_POINTER + 16'(16'h1000 * g), pointer);
      amplitude_pointer[g] = pointer[7:0];
    end
    landed_before = 0;
    landed_after = 0;
    frame = 4;
    for (int offset = 0; offset < 112; offset++) begin
      for (int word = 0; word < 4; word++) begin
        while (frame_length[frame % frame_count] != 4)
          frame++;
        read_kind = (offset + 2 * word + 1) % 6;
        if (read_kind == word)
          read_kind = (read_kind + 1) % 6;
        loop_trial(offset, word, read_kind, (offset + word) % 2 == 1, frame % frame_count);
        frame++;
      end
    end
    $display("loop word writes during tracking: %0d before the loop's read, %0d merged or after", landed_before, landed_after);
    if (landed_before == 0 || landed_after == 0)
      fail("the offset sweep did not reach both sides of the loop's read");

    // freeze stops amplitude captures
    for (int g = 0; g < 4; g++)
      write_expect(REG_AMPLITUDE_HISTORY_CONTROL + 16'(16'h1000 * g), 1);
    push_frames(frame % frame_count, 1, PACE_ALWAYS, CHECK_LAST);
    wait_drain();
    for (int g = 0; g < 4; g++)
      read_expect(REG_AMPLITUDE_HISTORY_POINTER + 16'(16'h1000 * g), amplitude_pointer[g]);
    read_expect(REG_FREQUENCY_HISTORY_POINTER, 32'(frequency_pointer + 8'd1));
    frame++;

    // AXI reset while the core holds a loop-word write
    // Offsets 12 to 27 after the last beat span the tracked tone's loop read and
    // write-back in this case, and a reset one cycle after the address comes
    // before the request leaves the AXI side.
    cut_written = 0;
    for (int trial = 0; trial < 16; trial++) begin
      while (frame_length[frame % frame_count] != 4)
        frame++;
      held_write_reset(12 + trial, 1 + trial % 4, frame % frame_count, cut_written);
      frame++;
      apply_config(16'h0000, 16'h0FFF);
      write_expect(REG_TONE_ENABLE, enables);
      write_expect(REG_LOCK_THRESHOLD, 0);
      write_expect(REG_HISTORY_TONE, tracked_tone);
    end
    $display("loop word writes cut by an AXI reset and still written: %0d of 16", cut_written);
    if (cut_written == 0)
      fail("no loop word write cut by an AXI reset reached the RAM");

    threshold_during_updates();
    history_read_sweep();
    group_register_reads();
  endtask

  // resets
  task automatic drive_register_junk(input int count);
    logic [15:0] address;
    logic [1:0] response;
    logic [31:0] data;
    bit done;
    logic [15:0] targets [0:11];
    targets = '{REG_TONE_ENABLE, REG_NOTCH_ENABLE, REG_LOOP_GAIN, REG_LOCK_THRESHOLD, REG_HISTORY_TONE,
                REG_STEP_SHIFT_LOW, REG_PHASE, REG_FREQUENCY, REG_FRAME_STATUS, REG_FREQUENCY_HISTORY,
                REG_AMPLITUDE_HISTORY_TONE, REG_AMPLITUDE_HISTORY};
    background_running = 1'b1;
    response_ready_percent = 60;
    for (int i = 0; i < count && !background_stop; i++) begin
      address = targets[$urandom_range(11)] + 16'(4 * $urandom_range(15));
      if ($urandom_range(1))
        axi_write(address, $urandom, 4'($urandom_range(15)), response, done, 600, $urandom_range(3), $urandom_range(3));
      else
        axi_read(address, data, response, done);
    end
    response_ready_percent = 100;
    background_running = 1'b0;
  endtask

  function automatic void stream_junk_frames(input int count);
    logic [128:0] sample;
    for (int i = 0; i < count; i++) begin
      sample = {1'($urandom_range(3) == 0), random_data()};
      push_beat(sample, 0, CHECK_LAST, $urandom_range(20), -1, -1);
    end
  endfunction

  task automatic read_all_loops();
    for (int t = 0; t < 16; t++)
      read_loop(t, loop_snapshot[t]);
  endtask

  // configuration back to reset values
  task automatic clear_configuration();
    for (logic [15:0] a = REG_TONE_ENABLE; a <= REG_STEP_SHIFT_HIGH; a += 4)
      if (a != 16'h001C) write_expect(a, 0);
    for (int t = 0; t < 16; t++) begin
      write_expect(REG_NOMINAL_FREQUENCY + 16'(4 * t), 0);
      write_expect(loop_address(WORD_FREQUENCY, t), 0);
    end
    for (int g = 0; g < 4; g++) begin
      write_expect(REG_AMPLITUDE_HISTORY_TONE + 16'(16'h1000 * g), 0);
      write_expect(REG_AMPLITUDE_HISTORY_CONTROL + 16'(16'h1000 * g), 0);
    end
    write_expect(REG_FRAME_STATUS, 32'd3);
  endtask

  task automatic check_configuration_cleared();
    for (logic [15:0] a = REG_TONE_ENABLE; a <= REG_STEP_SHIFT_HIGH; a += 4)
      if (a != 16'h001C) read_expect(a, 0);
    for (int t = 0; t < 16; t++)
      read_expect(REG_NOMINAL_FREQUENCY + 16'(4 * t), 0);
  endtask

  task automatic fork_reset(input int delay, input bit core, input bit axi);
    fork
      begin
        wait_cycles(delay);
        #(period_ns / 4.0);
        pulse_reset(core, axi);
      end
    join_none
  endtask

  // reset during a core-side access
  task automatic transfer_sweep(input bit core, input bit axi, input bit write, input int offsets, input int step);
    logic [31:0] data;
    logic [31:0] marker;
    logic [1:0] response;
    logic [15:0] address;
    bit done;
    realtime start;
    realtime accepted;
    bit aborted;
    for (int offset = 0; offset < offsets; offset += step) begin
      address = loop_address(WORD_PHASE, offset % 16);
      marker = 32'hA500_0000 + offset;
      write_expect(address, marker);
      wait_cycles(offset % 3);
      start = $realtime;
      fork_reset(offset, core, axi);
      if (write)
        axi_write(address, ~marker, 4'hF, response, done);
      else
        axi_read(address, data, response, done);
      accepted = address_accept_time;
      aborted = access_aborted;
      while ($realtime < start + (offset + 12) * period_ns)
        @(posedge core_clk);

      if (axi) begin
        if (done && accepted > reset_assert_time)
          fail("access accepted during or after an AXI reset");
        if (!done && !aborted)
          fail("access neither answered nor cut by the AXI reset");
      end else if (!done) begin
        fail($sformatf("core reset %0d cycles into an access: no response", offset));
      end else if (response != OKAY && response != SLVERR) begin
        fail($sformatf("core reset %0d cycles into an access: response %0d", offset, response));
      end else if (accepted > reset_release_time && accepted < sweep_end()) begin
        fail($sformatf("core-side access accepted %0.1f ns after the core reset ended, during the sweep",
                       accepted - reset_release_time));
      end else if (accepted > reset_assert_time && accepted < reset_release_time && response == OKAY) begin
        fail("core-side access accepted during the core reset and answered OKAY");
      end else if (!write && response == OKAY) begin
        if (accepted < reset_assert_time && data != marker)
          fail($sformatf("read answered OKAY across a core reset returned %h, expected %h", data, marker));
        if (accepted > reset_release_time && data != 0)
          fail($sformatf("read accepted after the sweep returned %h, expected 0", data));
      end

      if (core) begin
        wait_core_ready();
        read_value(address, data);
        if (write && done && accepted > reset_release_time) begin
          if (data != ~marker)
            fail($sformatf("write accepted after the core reset left %h, expected %h", data, ~marker));
        end else if (data != 0) begin
          fail($sformatf("PHASE word %h after the core reset and sweep, expected 0", data));
        end
      end else begin
        read_value(address, data);
        if (data != marker && !(write && data == ~marker))
          fail($sformatf("PHASE word %h after an AXI reset during an access, expected %h or %h", data, marker, ~marker));
      end

      // no replay of a cancelled access
      write_expect(address, marker ^ 32'h00FF_0000);
      wait_cycles(40);
      read_expect(address, marker ^ 32'h00FF_0000);
    end
  endtask

  task automatic access_after_release(input bit core, input bit axi);
    logic [31:0] data;
    logic [31:0] frames_before;
    logic [1:0] response;
    logic [128:0] sample;
    bit done;
    read_value(REG_FRAME_COUNT, frames_before);
    quarter_after_edge();
    pulse_reset(core, axi);
    if (core) begin
      sample = {1'b0, random_data()};
      push_beat(sample, sample, CHECK_SAMPLE, 0, -1, -1);
    end
    axi_read(REG_ID, data, response, done);
    if (!done || response != OKAY || data != ID_VALUE)
      fail($sformatf("ID read in the first cycle after the reset: response %0d, data %h", response, data));
    axi_read(REG_FRAME_COUNT, data, response, done);
    if (!done || response != OKAY || data != (core ? 0 : frames_before))
      fail($sformatf("FRAME_COUNT read after the reset: response %0d, data %h", response, data));
    if (core && address_accept_time < sweep_end())
      fail("core-side read accepted before the sweep can have ended");
    if (core) begin
      for (int b = 1; b < 4; b++) begin
        sample = {b == 3, random_data()};
        push_beat(sample, sample, CHECK_SAMPLE, 0, -1, -1);
      end
    end
    wait_drain();
  endtask

  // core reset in the answer window of a core-side access
  localparam logic [31:0] ANSWER_FREQUENCY = 32'h0123_4567;
  bit answer_reset_done;
  int answer_okay;
  int answer_slverr;

  task automatic answer_window_trial(input bit write, input logic [15:0] address, input int offset);
    logic [31:0] old_value;
    logic [31:0] data;
    logic [31:0] marker;
    logic [1:0] response;
    logic [128:0] sample;
    string access;
    bit local_register;
    bit history_register;
    bit group_register;
    bit done;
    int waited;

    local_register = address >= REG_FREQUENCY_HISTORY_POINTER && address <= REG_FRAME_STATUS;
    history_register = address == REG_FREQUENCY_HISTORY_POINTER || address == REG_FREQUENCY_HISTORY;
    group_register = address >= REG_AMPLITUDE_HISTORY;
    marker = 32'hC300_0000 + offset;
    if (write)
      access = $sformatf("a write to %h", address);
    else
      access = $sformatf("a read of %h", address);

    // a value that differs from the reset value, so that a cleared source shows
    if (address == REG_FRAME_COUNT || history_register) begin
      if (history_register)
        write_expect(loop_address(WORD_FREQUENCY, 0), ANSWER_FREQUENCY);
      for (int b = 0; b < 4; b++) begin
        sample = {b == 3, random_data()};
        push_beat(sample, sample, CHECK_LAST, 0, -1, -1);
      end
      wait_drain();
      wait_cycles(150);
    end else if (address == REG_FRAME_STATUS && !write) begin
      sample = {1'b1, random_data()};
      push_beat(sample, sample, CHECK_LAST, 0, -1, -1);
      wait_drain();
    end else if (group_register) begin
      write_expect(address, 32'(offset % 15 + 1));
    end else if (!local_register) begin
      write_expect(address, marker ^ 32'h00FF_FFFF);
    end
    read_value(address, old_value);
    if (!write && old_value == 0)
      fail($sformatf("%s before the core reset reads zero, its reset value", access));

    answer_reset_done = 1'b0;
    fork
      begin
        waited = 0;
        do begin
          @(posedge axi_clk);
          waited++;
        end while (!(write ? s_axi_awvalid && s_axi_awready : s_axi_arvalid && s_axi_arready) && waited < 600);
        wait_cycles(offset);
        #(period_ns * 0.9);
        pulse_reset(1'b1, 1'b0);
        answer_reset_done = 1'b1;
      end
    join_none
    if (write)
      axi_write(address, marker, 4'hF, response, done);
    else
      axi_read(address, data, response, done);
    wait (answer_reset_done);

    // An OKAY read returns the value from before the reset, because every
    // register that the answer is taken from is cleared with the answer path.
    if (!done) begin
      fail($sformatf("core reset %0d cycles after the address of %s: no response", offset, access));
    end else if (response == SLVERR) begin
      answer_slverr++;
    end else if (response != OKAY) begin
      fail($sformatf("core reset %0d cycles after the address of %s: response %0d", offset, access, response));
    end else if (!write && data != old_value) begin
      fail($sformatf("core reset %0d cycles after the address of %s: OKAY with %h, old value %h", offset, access, data, old_value));
    end else begin
      answer_okay++;
    end

    // the port works after the reset
    wait_core_ready();
    if (local_register) begin
      read_expect(address, 0);
      write_expect(REG_FRAME_STATUS, 32'h3);
      read_expect(REG_FRAME_COUNT, 0);
    end else if (history_register) begin
      read_expect(address, 0);
    end else begin
      read_expect(address, 0);
      write_expect(address, marker);
      read_expect(address, marker, field_mask(address));
    end
  endtask

  task automatic answer_window_resets();
    logic [15:0] addresses [0:8];
    bit writes [0:8];
    logic [15:0] address;
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    bit write;
    int cycles;
    string label;
    addresses = '{REG_PHASE + 16'h0018, REG_PHASE + 16'h0018, REG_FRAME_COUNT, REG_FRAME_STATUS, REG_FRAME_STATUS,
                  REG_AMPLITUDE_HISTORY_TONE + 16'h1000, REG_AMPLITUDE_HISTORY_TONE + 16'h1000,
                  REG_FREQUENCY_HISTORY_POINTER, REG_FREQUENCY_HISTORY};
    writes = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
    for (int kind = 0; kind < 9; kind++) begin
      write = writes[kind];
      address = addresses[kind];

      // tone 0 captured into the frequency history by every update
      if (address == REG_FREQUENCY_HISTORY_POINTER) begin
        write_expect(REG_NOMINAL_FREQUENCY, ANSWER_FREQUENCY);
        write_expect(REG_TONE_ENABLE, 32'h0000_0001);
      end

      if (write)
        axi_write(address, 0, 4'hF, response, done);
      else
        axi_read(address, data, response, done);
      cycles = int'(($realtime - address_accept_time) / period_ns) + 2;
      answer_okay = 0;
      answer_slverr = 0;
      for (int offset = 0; offset < cycles; offset++)
        answer_window_trial(write, address, offset);
      if (write)
        label = $sformatf("write to %h", address);
      else
        label = $sformatf("read of %h", address);
      $display("core reset in the answer window of a %s: %0d trials, %0d OKAY, %0d SLVERR",
               label, cycles, answer_okay, answer_slverr);
    end
    write_expect(REG_TONE_ENABLE, 0);
    write_expect(REG_NOMINAL_FREQUENCY, 0);
  endtask

  // Two-state simulation gives no falling edge to a reset net that starts low,
  // so asynchronous clears on a stopped clock would never act. Test mode passes
  // the reset pins through until the first reset is asserted at 0.5 ns.
  initial test_mode = 1'b1;

  task automatic run_resets();
    int frames;
    int resume;
    int head;
    longint accepted_before;
    logic [31:0] data;
    logic [31:0] pointer;
    logic [1:0] response;
    bit done;
    logic [128:0] sample;
    realtime span;

    // power-up with random inputs
    stream_junk = 1'b1;
    fork
      begin
        while (stream_junk) begin
          s_axi_awvalid = 1'($urandom_range(1));
          s_axi_wvalid = 1'($urandom_range(1));
          s_axi_arvalid = 1'($urandom_range(1));
          s_axi_awaddr = 16'($urandom);
          s_axi_araddr = 16'($urandom);
          s_axi_wdata = $urandom;
          s_axi_wstrb = 4'($urandom);
          @(negedge core_clk);
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
    join_none
    repeat (3) @(posedge axi_clk);
    stream_junk = 1'b0;
    @(posedge axi_clk);
    #(period_ns / 4.0);
    reset_release_time = $realtime;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // accesses right after power-up
    sample = {1'b0, random_data()};
    push_beat(sample, sample, CHECK_SAMPLE, 0, -1, -1);
    axi_read(REG_ID, data, response, done);
    if (!done || response != OKAY || data != ID_VALUE)
      fail($sformatf("ID read in the first cycle after power-up: response %0d, data %h", response, data));
    axi_read(loop_address(WORD_LAST_ERROR, 15), data, response, done);
    if (!done || response != OKAY || data != 0)
      fail($sformatf("core-side read after power-up: response %0d, data %h", response, data));
    if (address_accept_time < sweep_end())
      fail("core-side read accepted before the sweep can have ended");
    for (int b = 1; b < 4; b++) begin
      sample = {b == 3, random_data()};
      push_beat(sample, sample, CHECK_SAMPLE, 0, -1, -1);
    end
    wait_drain();

    // A clean start is needed because every update demodulates the residual of
    // the last beat taken, which the power-up frame has left behind.
    load_case(case_name);
    frames = frame_count < 16 ? frame_count : 16;
    clean_start(1'b1);
    push_frames(0, frames, PACE_MIX, CHECK_EXACT);
    sink_ready_percent = 75;
    fork
      background_reads(1'b0);
    join_none
    wait_drain();
    stop_background();
    sink_ready_percent = 100;

    // core reset in mid-traffic
    source_drop_on_reset = 1'b1;
    push_frames(0, frames, PACE_ALWAYS, CHECK_LAST);
    wait_cycles(150 + $urandom_range(100));
    quarter_after_edge();
    pulse_reset(1'b1, 1'b0);
    wait_core_ready();
    source_drop_on_reset = 1'b0;
    restore_after_core_reset(1'b1);
    push_frames(0, frames, PACE_MIX, CHECK_EXACT);
    wait_drain();
    read_expect(REG_FRAME_COUNT, frames);

    // AXI reset inside a frame
    resume = frames;
    for (int b = 0; b < 2; b++)
      push_beat(case_input[frame_first[resume] + b][128:0], case_expected[frame_first[resume] + b][128:0], CHECK_EXACT,
                0, -1, frame_first[resume] + b);
    wait_drain();
    read_all_loops();
    loop_before = loop_snapshot;
    read_value(REG_FREQUENCY_HISTORY_POINTER, pointer);
    frequency_pointer = pointer[7:0];
    for (int g = 0; g < 4; g++) begin
      read_value(REG_AMPLITUDE_HISTORY_POINTER + 16'(16'h1000 * g), pointer);
      amplitude_pointer[g] = pointer[7:0];
    end
    quarter_after_edge();
    fork
      pulse_reset(1'b0, 1'b1);
    join_none
    push_beat(case_input[frame_first[resume] + 2][128:0], case_expected[frame_first[resume] + 2][128:0], CHECK_EXACT,
              0, -1, frame_first[resume] + 2);
    wait_accepted(0, 6);
    if (axi_rst_n)
      fail("beat offered during the AXI reset not accepted while it lasted");
    while (!axi_rst_n)
      @(posedge core_clk);
    push_beat(case_input[frame_first[resume] + 3][128:0], case_expected[frame_first[resume] + 3][128:0], CHECK_EXACT,
              0, -1, frame_first[resume] + 3);
    push_frames(resume + 1, 3, PACE_ALWAYS, CHECK_SAMPLE);
    wait_drain();
    read_all_loops();
    for (int t = 0; t < 16; t++)
      if (loop_snapshot[t] != loop_before[t])
        fail($sformatf("tone %0d loop words changed across an AXI reset with every tone disabled: %h before, %h after",
                       t, loop_before[t], loop_snapshot[t]));
    read_expect(REG_FREQUENCY_HISTORY_POINTER, 32'(frequency_pointer));
    for (int g = 0; g < 4; g++)
      read_expect(REG_AMPLITUDE_HISTORY_POINTER + 16'(16'h1000 * g), 32'(amplitude_pointer[g]));
    read_expect(REG_FRAME_COUNT, frames + 4);
    check_configuration_cleared();
    apply_config(16'h0000, 16'h0FFF);

    // AXI reset while streaming
    push_frames(0, frames, PACE_ALWAYS, CHECK_LAST);
    wait_cycles(200 + $urandom_range(64));
    quarter_after_edge();
    head = play_queue.size() > 0 ? play_queue[0].index : beat_count;
    for (int i = 0; i < play_queue.size(); i++)
      if (play_queue[i].index >= head + 12)
        play_queue[i].check = CHECK_SAMPLE;
    accepted_before = samples_accepted;
    pulse_reset(1'b0, 1'b1);
    wait_cycles(120);
    if (samples_accepted - accepted_before < 6)
      fail($sformatf("only %0d beats accepted in the 128 cycles after an AXI reset began", samples_accepted - accepted_before));
    wait_drain();

    // both resets in mid-traffic
    source_drop_on_reset = 1'b1;
    push_frames(0, frames, PACE_ALWAYS, CHECK_LAST);
    wait_cycles(100 + $urandom_range(100));
    quarter_after_edge();
    pulse_reset(1'b1, 1'b1);
    wait_core_ready();
    source_drop_on_reset = 1'b0;
    check_configuration_cleared();
    apply_config();
    push_frames(0, frames, PACE_MIX, CHECK_EXACT);
    wait_drain();

    // random traffic, then each reset
    for (int kind = 0; kind < 3; kind++) begin
      source_drop_on_reset = 1'b1;
      sink_ready_percent = 60;
      stream_junk_frames(400);
      background_stop = 1'b0;
      fork
        drive_register_junk(1000);
      join_none
      wait_cycles(400 + $urandom_range(400));
      quarter_after_edge();
      pulse_reset(kind != 1, kind != 0);
      stop_background();
      source_cut();
      sink_ready_percent = 100;
      wait_drain();
      if (kind == 1) begin
        check_configuration_cleared();
        quarter_after_edge();
        pulse_reset(1'b1, 1'b0);
      end
      wait_core_ready();
      source_drop_on_reset = 1'b0;
      clear_configuration();
      read_expect(REG_FRAME_COUNT, 0);
      for (int t = 0; t < 16; t++)
        for (int w = 0; w < 4; w++)
          read_expect(loop_address(w, t), 0);
      apply_config();
      push_frames(0, frames, PACE_MIX, CHECK_EXACT);
      wait_drain();
    end

    // reset at every cycle of an access
    axi_read(loop_address(WORD_PHASE, 1), data, response, done);
    span = $realtime - address_accept_time;
    axi_write(loop_address(WORD_PHASE, 1), data, 4'hF, response, done);
    if ($realtime - address_accept_time > span)
      span = $realtime - address_accept_time;
    $display("core-side access takes %0.0f core cycles from address to response", span / period_ns);
    frames = int'(span / period_ns) + 12;
    transfer_sweep(1'b1, 1'b0, 1'b0, frames, 1);
    transfer_sweep(1'b1, 1'b0, 1'b1, frames, 1);
    transfer_sweep(1'b0, 1'b1, 1'b0, frames, 1);
    transfer_sweep(1'b0, 1'b1, 1'b1, frames, 1);
    transfer_sweep(1'b1, 1'b1, 1'b0, frames, 3);
    transfer_sweep(1'b1, 1'b1, 1'b1, frames, 3);

    // access right after each reset
    access_after_release(1'b1, 1'b0);
    access_after_release(1'b0, 1'b1);
    access_after_release(1'b1, 1'b1);

    // core reset in each cycle of an answer
    answer_window_resets();

    // clean run afterwards
    clean_start(1'b1);
    push_frames(0, frame_count < 16 ? frame_count : 16, PACE_MIX, CHECK_EXACT);
    wait_drain();
  endtask

  // main
  initial begin
    int seed;

    // Start released and assert half a nanosecond later. The falling edge
    // clears every asynchronously reset flop before the first clock edge,
    // also from a random start state.
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    #0.5;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    cycle = 0;
    errors = 0;
    armed = 1'b0;
    finished = 1'b0;
    watchdog_limit = 600_000;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    source_idle = 0;
    source_accepted = 1'b0;
    source_drop_on_reset = 1'b0;
    stream_junk = 1'b0;
    stream_junk_before = 1'b0;
    sink_ready_percent = 100;
    sink_block_until = 0;
    frame_position = 0;
    full_frames = 0;
    samples_accepted = 0;
    residuals_received = 0;
    residuals_compared = 0;
    last_ready_low = 0;
    max_latency = 0;
    core_reset_seen = 0;
    last_frame_end = 0;
    residual_stalled = 1'b0;
    stalled_data = '0;
    stalled_last = 1'b0;
    axi_busy = 1'b0;
    response_ready_percent = 100;
    open_write_addresses = 0;
    open_write_data = 0;
    open_reads = 0;
    write_stalled = 1'b0;
    read_stalled = 1'b0;
    stalled_bresp = '0;
    stalled_rresp = '0;
    stalled_rdata = '0;
    address_accept_time = 0.0;
    reset_assert_time = 0.0;
    reset_release_time = 0.0;
    access_aborted = 1'b0;
    background_stop = 1'b0;
    background_running = 1'b0;
    config_count = 0;
    beat_count = 0;
    register_count = 0;
    frame_count = 0;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_start[f] = 0;
      frame_pace[f] = -1;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name == "backpressure" || test_name == "resets" ? "workload" : test_name;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Resets are asserted from time zero, and no output is judged until they have
    // acted at two core edges.
    @(posedge core_clk);
    @(posedge core_clk);
    armed = 1'b1;
    if (test_name == "resets") begin
      run_resets();
    end else begin
      power_up(8);
      case (test_name)
        "workload": run_workload();
        "backpressure": run_backpressure();
        "framing": run_framing();
        "registers": run_registers();
        "round_trip": run_round_trip();
        "phasor": run_phasor();
        "offset": run_offset();
        default: run_case();
      endcase
    end
    wait_drain();
    finish_run();
  end

endmodule
