`timescale 1ns/1ps

module nbt_coil_group_tb;

  localparam int MAX_BEATS = 4096;
  localparam int MAX_FRAMES = 256;
  localparam int MAX_PHASORS = MAX_FRAMES * 16;
  localparam int MAX_GATHER = MAX_PHASORS * 4;
  localparam int MAX_CAPTURES = MAX_FRAMES * 4;
  localparam int MAX_ERRORS = 20;
  localparam int SWEEP_CYCLES = 256;
  localparam int READY_LIMIT = 260;
  localparam int GATHER_LIMIT = 16;
  localparam int BEAT_LIMIT = 4;
  localparam int PREDICTION_LIMIT = 76;
  localparam int WAITING_LIMIT = 4;
  localparam int ANSWER_LIMIT = 24;
  localparam int WATCHDOG_CYCLES = 400_000;

  localparam logic [9:0] ADDRESS_TONE = 10'h200;
  localparam logic [9:0] ADDRESS_POINTER = 10'h201;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h202;

  localparam int PACE_SUSTAINED = 0;
  localparam int PACE_RANDOM = 1;
  localparam int PACE_RELEASE = 2;

  localparam int ANSWER_EXACT = 0;
  localparam int ANSWER_ENTRY = 1;
  localparam int ANSWER_POINTER = 2;

  logic core_clk;
  logic rst_n;
  logic sample_valid;
  logic [127:0] sample_data;
  wire residual_valid;
  wire [127:0] residual_data;
  logic phasor_valid;
  logic phasor_frame_start;
  logic [3:0] phasor_tone;
  logic [15:0] phasor_demod_re;
  logic [15:0] phasor_demod_im;
  logic [15:0] phasor_rebuild_re;
  logic [15:0] phasor_rebuild_im;
  logic [3:0] phasor_step;
  logic phasor_notch_enable;
  wire gather_valid;
  wire [1:0] gather_coil;
  wire [3:0] gather_tone;
  wire [23:0] gather_error;
  wire [15:0] gather_magnitude;
  logic config_valid;
  logic config_write;
  logic [9:0] config_address;
  logic [31:0] config_write_data;
  wire config_ready;
  wire config_read_valid;
  wire [31:0] config_read_data;
  logic scan_en;
  logic test_mode;
  logic [1:0] scan_in;
  wire [1:0] scan_out;

  nbt_coil_group dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .residual_valid(residual_valid),
    .residual_data(residual_data),
    .phasor_valid(phasor_valid),
    .phasor_frame_start(phasor_frame_start),
    .phasor_tone(phasor_tone),
    .phasor_demod_re(phasor_demod_re),
    .phasor_demod_im(phasor_demod_im),
    .phasor_rebuild_re(phasor_rebuild_re),
    .phasor_rebuild_im(phasor_rebuild_im),
    .phasor_step(phasor_step),
    .phasor_notch_enable(phasor_notch_enable),
    .gather_valid(gather_valid),
    .gather_coil(gather_coil),
    .gather_tone(gather_tone),
    .gather_error(gather_error),
    .gather_magnitude(gather_magnitude),
    .config_valid(config_valid),
    .config_write(config_write),
    .config_address(config_address),
    .config_write_data(config_write_data),
    .config_ready(config_ready),
    .config_read_valid(config_read_valid),
    .config_read_data(config_read_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef struct packed {
    logic [127:0] data;
    longint sent;
    longint limit;
    int frame;
  } residual_t;

  typedef struct packed {
    logic [3:0] tone;
    logic [1:0] coil;
    logic [23:0] error;
    logic [15:0] magnitude;
    longint word;
    int frame;
  } gather_t;

  typedef struct packed {
    logic write;
    logic [9:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    int kind;
    longint presented;
  } request_t;

  typedef struct packed {
    longint due;
    logic [7:0] entry;
    logic [63:0] value;
  } capture_t;

  // run state
  real period_ns;
  string test_name;
  longint cycle;
  int errors;
  bit armed;
  bit finished;
  bit in_reset;
  longint release_cycle;
  bit sweep_seen;

  // case files
  logic [131:0] case_input [0:MAX_BEATS-1];
  logic [131:0] case_expected [0:MAX_BEATS-1];
  logic [31:0] group_settings [0:9];
  logic [79:0] phasor_file [0:MAX_PHASORS-1];
  logic [39:0] gather_file [0:MAX_GATHER-1];
  logic [79:0] capture_file [0:MAX_CAPTURES-1];
  int case_frames;
  int group_index;
  logic [15:0] tone_enable;
  logic [15:0] notch_enable;
  logic [3:0] case_history_tone;
  int freeze_first;
  int freeze_last;
  int phasor_count;
  int gather_count;
  int capture_count;
  int enabled_count;
  int enabled_tones [0:15];

  // stream engine
  bit stream_active;
  int stream_frames;
  int pace;
  int beats_sent;
  int updates_started;
  int word_index;
  int word_frame;
  longint last_start;
  longint last_beat;
  int beat_wait;
  int start_wait;
  int spacing;
  int capture_next;
  bit update_capture;
  int freeze_posted;
  int pending_writes;
  longint first_start;
  longint sustained_starts;
  bit junk_inputs;

  // scoreboards
  residual_t residual_queue [$];
  gather_t gather_queue [$];
  request_t request_queue [$];
  request_t open_queue [$];
  capture_t capture_queue [$];
  bit gather_latency_known;
  int gather_latency;
  longint residuals_checked;
  longint gathers_checked;
  longint answers_checked;
  longint entries_straddled;
  int max_latency;
  int max_answer;
  int waits_released_after_start;
  bit background_stop;
  int request_gap;
  int request_gap_max;

  // configuration the bench has written
  logic [3:0] written_tone;
  logic written_freeze;
  logic [63:0] history_model [0:255];
  logic [63:0] history_before [0:255];
  longint history_changed [0:255];
  logic [7:0] pointer_model;
  logic [7:0] pointer_before;
  longint pointer_changed;

  // reporting
  function automatic void fail(input string message);
    if (finished) return;
    errors++;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) finish_run();
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("run %s: %0d cycles, %0d residuals, %0d gather words, %0d configuration answers checked",
               test_name, cycle, residuals_checked, gathers_checked, answers_checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s after %0d cycles", errors, test_name, cycle);
    end
    $finish;
  endfunction

  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // clock
  initial begin
    period_ns = 7.142;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // watchdog
  always @(posedge core_clk) begin
    if (cycle >= WATCHDOG_CYCLES) begin
      fail("watchdog: run did not end");
      finish_run();
    end
  end

  // case loading
  function automatic void load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};

    // Last lines are preset to values that no generated line can hold, so a
    // missing or short file is seen in a two-state simulator too.
    for (int i = 0; i < 10; i++) group_settings[i] = '1;
    $readmemh({folder, "group.hex"}, group_settings);
    if (group_settings[0] == '1 || group_settings[9] == '1) begin
      fail({"cannot read ", folder, "group.hex"});
      finish_run();
    end
    case_frames = int'(group_settings[0]);
    group_index = int'(group_settings[1]);
    tone_enable = group_settings[2][15:0];
    notch_enable = group_settings[3][15:0];
    case_history_tone = group_settings[4][3:0];
    freeze_first = int'(group_settings[5]);
    freeze_last = int'(group_settings[6]);
    phasor_count = int'(group_settings[7]);
    gather_count = int'(group_settings[8]);
    capture_count = int'(group_settings[9]);
    if (case_frames > MAX_FRAMES || 4 * case_frames > MAX_BEATS || phasor_count > MAX_PHASORS ||
        capture_count < 1 || capture_count > MAX_CAPTURES) begin
      fail($sformatf("case %s is larger than the bench's arrays", name));
      finish_run();
    end

    case_input[4 * case_frames - 1] = '1;
    case_expected[4 * case_frames - 1] = '1;
    phasor_file[phasor_count - 1] = '1;
    capture_file[capture_count - 1] = '1;
    $readmemh({folder, "input.hex"}, case_input);
    $readmemh({folder, "expected.hex"}, case_expected);
    $readmemh({folder, "group_phasor.hex"}, phasor_file);
    $readmemh({folder, "group_gather.hex"}, gather_file);
    $readmemh({folder, "group_capture.hex"}, capture_file);
    if (case_input[4 * case_frames - 1][131] || case_expected[4 * case_frames - 1][131])
      fail("input.hex or expected.hex is short");
    if (phasor_file[phasor_count - 1][71:69] != 3'd0) fail("group_phasor.hex is short");
    if (capture_file[capture_count - 1][79:64] == 16'hFFFF) fail("group_capture.hex is short");

    enabled_count = 0;
    for (int t = 0; t < 16; t++) begin
      if (tone_enable[t]) begin
        enabled_tones[enabled_count] = t;
        enabled_count++;
      end
    end
    if (enabled_count * case_frames != phasor_count || 4 * phasor_count != gather_count)
      fail("phasor and gather counts do not match the tone enables");
    $display("case %s: group %0d, %0d frames, tones %04x, notches %04x, history tone %0d", name, group_index,
             case_frames, tone_enable, notch_enable, case_history_tone);
  endfunction

  // expected history
  function automatic void history_clear();
    for (int i = 0; i < 256; i++) begin
      history_model[i] = '0;
      history_before[i] = '0;
      history_changed[i] = -100;
    end
    pointer_model = '0;
    pointer_before = '0;
    pointer_changed = -100;
  endfunction

  function automatic bit near(input longint changed, input longint presented, input longint answered);
    return changed >= presented - 1 && changed <= answered + 1;
  endfunction

  // monitor
  always @(posedge core_clk) begin
    longint pin;
    cycle++;
    pin = cycle - 1;

    // history captures land in the bench's copy on their own cycle
    while (capture_queue.size() > 0 && capture_queue[0].due <= pin) begin
      capture_t capture;
      capture = capture_queue.pop_front();
      history_before[capture.entry] = history_model[capture.entry];
      history_model[capture.entry] = capture.value;
      history_changed[capture.entry] = capture.due;
      if (capture.entry[1:0] == 2'd3) begin
        pointer_before = pointer_model;
        pointer_model = capture.entry + 8'd1;
        pointer_changed = capture.due;
      end
    end

    if (armed && !finished) begin
      if (in_reset) begin
        if (residual_valid || gather_valid || config_read_valid || config_ready)
          fail($sformatf("output active during reset: residual_valid %b gather_valid %b config_read_valid %b config_ready %b",
                         residual_valid, gather_valid, config_read_valid, config_ready));
      end else begin
        check_sweep(pin);
        check_residual(pin);
        check_gather(pin);
        check_answer(pin);
      end
    end
  end

  function automatic void check_sweep(input longint pin);
    if (!sweep_seen) begin
      if (config_ready) begin
        if (pin - release_cycle < SWEEP_CYCLES)
          fail($sformatf("config_ready %0d cycles after reset, before the sweep can have ended", pin - release_cycle));
        sweep_seen = 1'b1;
      end else if (pin - release_cycle > READY_LIMIT) begin
        fail($sformatf("config_ready still low %0d cycles after reset", pin - release_cycle));
        sweep_seen = 1'b1;
      end
    end
  endfunction

  function automatic void check_residual(input longint pin);
    residual_t entry;
    int latency;
    if (!residual_valid) return;
    if (residual_queue.size() == 0) begin
      fail("residual_valid with no sample beat outstanding");
      return;
    end
    entry = residual_queue.pop_front();
    latency = int'(pin - entry.sent);
    if (latency > max_latency) max_latency = latency;
    if (pin > entry.limit)
      fail($sformatf("residual of frame %0d after %0d cycles, %0d past its limit", entry.frame, latency,
                     pin - entry.limit));
    if (residual_data !== entry.data)
      fail($sformatf("residual of frame %0d is %032x, expected %032x", entry.frame, residual_data, entry.data));
    residuals_checked++;
  endfunction

  function automatic void check_gather(input longint pin);
    gather_t entry;
    int latency;
    if (!gather_valid) return;
    if (gather_queue.size() == 0) begin
      fail($sformatf("gather_valid with no update word outstanding (coil %0d tone %0d)", gather_coil, gather_tone));
      return;
    end
    entry = gather_queue.pop_front();
    latency = int'(pin - entry.word) - int'(entry.coil);
    if (!gather_latency_known) begin
      gather_latency = latency;
      gather_latency_known = 1'b1;
      if (latency > GATHER_LIMIT)
        fail($sformatf("gather word %0d cycles after its phasor word, limit %0d plus the coil", latency, GATHER_LIMIT));
    end else if (latency != gather_latency) begin
      fail($sformatf("gather word of frame %0d tone %0d coil %0d after %0d plus coil cycles, others after %0d",
                     entry.frame, entry.tone, entry.coil, latency, gather_latency));
    end
    if (gather_coil !== entry.coil || gather_tone !== entry.tone || gather_error !== entry.error ||
        gather_magnitude !== entry.magnitude)
      fail($sformatf("gather word of frame %0d is coil %0d tone %0d e %06x m %04x, expected coil %0d tone %0d e %06x m %04x",
                     entry.frame, gather_coil, gather_tone, gather_error, gather_magnitude, entry.coil, entry.tone,
                     entry.error, entry.magnitude));
    gathers_checked++;
  endfunction

  function automatic void check_answer(input longint pin);
    request_t entry;
    logic [63:0] word;
    logic [31:0] now_value;
    logic [31:0] old_value;
    bit either;
    int answer_time;

    // idle port, ready expected
    if (sweep_seen && !config_ready && open_queue.size() == 0 && request_queue.size() == 0)
      fail("config_ready low with no request open");

    if (!config_read_valid) return;
    if (open_queue.size() == 0) begin
      fail($sformatf("config_read_valid with no request open, data %08x", config_read_data));
      return;
    end
    entry = open_queue.pop_front();
    answer_time = int'(pin - entry.presented);
    if (answer_time > max_answer) max_answer = answer_time;
    if (answer_time > ANSWER_LIMIT)
      fail($sformatf("answer to %0s of %03x after %0d cycles", entry.write ? "write" : "read", entry.address,
                     answer_time));
    either = 1'b0;
    case (entry.kind)
      ANSWER_ENTRY: begin
        word = history_model[entry.address[8:1]];
        now_value = entry.address[0] ? word[63:32] : word[31:0];
        word = history_before[entry.address[8:1]];
        old_value = entry.address[0] ? word[63:32] : word[31:0];
        either = near(history_changed[entry.address[8:1]], entry.presented, pin);
        if (either) entries_straddled++;
      end
      ANSWER_POINTER: begin
        now_value = {24'd0, pointer_model};
        old_value = {24'd0, pointer_before};
        either = near(pointer_changed, entry.presented, pin);
      end
      default: begin
        now_value = entry.expected;
        old_value = entry.expected;
      end
    endcase
    if (config_read_data !== now_value && !(either && config_read_data === old_value))
      fail($sformatf("answer to %0s of %03x is %08x, expected %08x%s", entry.write ? "write" : "read", entry.address,
                     config_read_data, now_value, either ? $sformatf(" or %08x", old_value) : ""));
    if (entry.write) pending_writes--;
    answers_checked++;
  endfunction

  // configuration master
  // A request is presented only while config_ready is high. The cycle after a
  // request still shows config_ready high, so a second request can follow at once.
  always @(negedge core_clk) begin
    request_t request;
    if (in_reset) begin
      drive_config_idle();
    end else if (request_queue.size() > 0 && config_ready && (request_gap == 0 || request_queue[0].write)) begin
      request = request_queue.pop_front();
      request.presented = cycle;
      config_valid = 1'b1;
      config_write = request.write;
      config_address = request.address;
      config_write_data = request.data;
      open_queue.push_back(request);
      request_gap = request_gap_max > 0 ? $urandom_range(request_gap_max) : 0;
    end else begin
      drive_config_idle();
      if (request_gap > 0 && open_queue.size() == 0) request_gap--;
    end
  end

  function automatic void drive_config_idle();
    config_valid = in_reset && junk_inputs ? 1'($urandom_range(1)) : 1'b0;
    config_write = 1'($urandom_range(1));
    config_address = 10'($urandom);
    config_write_data = $urandom;
  endfunction

  // Answers come in request order, so the expected value of a register read
  // follows every write posted before it.
  function automatic void post(input bit write, input logic [9:0] address, input logic [31:0] data);
    request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.kind = ANSWER_EXACT;
    request.expected = '0;
    request.presented = 0;
    if (write) begin
      pending_writes++;
      if (address == ADDRESS_TONE) written_tone = data[3:0];
      if (address == ADDRESS_CONTROL) written_freeze = data[0];
    end else if (!address[9]) begin
      request.kind = ANSWER_ENTRY;
    end else if (address == ADDRESS_POINTER) begin
      request.kind = ANSWER_POINTER;
    end else if (address == ADDRESS_TONE) begin
      request.expected = {28'd0, written_tone};
    end else if (address == ADDRESS_CONTROL) begin
      request.expected = {31'd0, written_freeze};
    end
    request_queue.push_back(request);
  endfunction

  task automatic wait_config_idle();
    while (request_queue.size() > 0 || open_queue.size() > 0) @(posedge core_clk);
  endtask

  function automatic void write_tone(input logic [3:0] tone);
    post(1'b1, ADDRESS_TONE, {28'($urandom), tone});
  endfunction

  function automatic void write_freeze(input bit freeze);
    post(1'b1, ADDRESS_CONTROL, {31'($urandom), freeze});
  endfunction

  function automatic void read_history(input int first, input int count);
    for (int i = first; i < first + count; i++) post(1'b0, 10'(i % 512), 32'($urandom));
  endfunction

  function automatic void read_registers();
    post(1'b0, ADDRESS_TONE, 32'($urandom));
    post(1'b0, ADDRESS_POINTER, 32'($urandom));
    post(1'b0, ADDRESS_CONTROL, 32'($urandom));
  endfunction

  // stream engine: sample beats and phasor words
  always @(negedge core_clk) begin
    bit start_now;
    if (in_reset || !stream_active) begin
      drive_phasor_idle();
      sample_valid = in_reset && junk_inputs ? 1'($urandom_range(1)) : 1'b0;
      sample_data = random_data();
    end else begin
      start_now = 1'b0;
      if (word_index < 0 && can_start()) begin
        start_update();
        start_now = 1'b1;
      end
      if (word_index >= 0) begin
        drive_word();
      end else begin
        drive_phasor_idle();
      end

      if (!start_now && can_send_beat()) begin
        send_beat();
      end else begin
        sample_valid = 1'b0;
        sample_data = random_data();
        if (beat_wait > 0 && beats_sent <= updates_started && residual_queue.size() == 0) beat_wait--;
      end
      if (start_wait > 0 && word_index < 0 && beats_sent > updates_started) start_wait--;

      if (updates_started == stream_frames && word_index < 0) stream_active = 1'b0;
    end
  end

  function automatic bit can_send_beat();
    if (beats_sent >= stream_frames || beats_sent > updates_started) return 1'b0;
    if (residual_queue.size() > 0 || beat_wait > 0 || !(sweep_seen || config_ready)) return 1'b0;
    if (beats_sent > 0 && cycle <= last_start) return 1'b0;
    if (freeze_last > 0 && (beats_sent == freeze_first || beats_sent == freeze_last) && freeze_posted != beats_sent) begin
      write_freeze(beats_sent == freeze_first);
      freeze_posted = beats_sent;
    end
    return 1'b1;
  endfunction

  function automatic void send_beat();
    residual_t entry;
    int line;
    line = 4 * beats_sent + group_index;
    sample_valid = 1'b1;
    sample_data = case_input[line][127:0];
    entry.data = case_expected[line][127:0];
    entry.sent = cycle;
    entry.frame = beats_sent;
    entry.limit = cycle + BEAT_LIMIT;
    if (updates_started > 0 && cycle <= last_start + PREDICTION_LIMIT)
      entry.limit = last_start + PREDICTION_LIMIT + WAITING_LIMIT > entry.limit ?
                    last_start + PREDICTION_LIMIT + WAITING_LIMIT : entry.limit;
    residual_queue.push_back(entry);
    last_beat = cycle;
    beats_sent++;
    beat_wait = next_beat_wait();
  endfunction

  function automatic int next_beat_wait();
    case (pace)
      PACE_SUSTAINED: return $urandom_range(40);
      PACE_RELEASE: return $urandom_range(3) == 0 ? $urandom_range(8) : 0;
      default: return $urandom_range(9) == 0 ? 80 + $urandom_range(300) : $urandom_range(70);
    endcase
  endfunction

  function automatic bit can_start();
    if (updates_started >= beats_sent || cycle <= last_beat || pending_writes > 0) return 1'b0;
    if (updates_started > 0 && cycle < last_start + spacing) return 1'b0;
    return start_wait == 0;
  endfunction

  function automatic void start_update();
    last_start = cycle;
    if (updates_started == 0) first_start = cycle;
    else if (pace == PACE_SUSTAINED) sustained_starts++;
    word_index = 0;
    word_frame = updates_started;
    update_capture = tone_enable[written_tone] && !written_freeze;
    case (pace)
      PACE_SUSTAINED: spacing = 64;
      PACE_RELEASE: spacing = 64 + (updates_started % 17);
      default: spacing = 64 + ($urandom_range(3) == 0 ? $urandom_range(200) : $urandom_range(12));
    endcase
    start_wait = pace == PACE_RANDOM && $urandom_range(4) == 0 ? $urandom_range(100) : 0;
    updates_started++;
  endfunction

  function automatic void drive_phasor_idle();
    phasor_valid = in_reset && junk_inputs ? 1'($urandom_range(1)) : 1'b0;
    phasor_frame_start = in_reset && junk_inputs ? 1'($urandom_range(1)) : 1'b0;
    phasor_tone = 4'($urandom);
    phasor_demod_re = 16'($urandom);
    phasor_demod_im = 16'($urandom);
    phasor_rebuild_re = 16'($urandom);
    phasor_rebuild_im = 16'($urandom);
    phasor_step = 4'($urandom);
    phasor_notch_enable = 1'($urandom_range(1));
  endfunction

  function automatic void drive_word();
    int tone;
    int slot;
    logic [79:0] word;
    gather_t entry;
    logic [39:0] expected;

    drive_phasor_idle();
    if (word_index % 4 == 0) begin
      tone = word_index / 4;
      phasor_frame_start = word_index == 0;
      if (tone_enable[tone]) begin
        slot = 0;
        for (int i = 0; i < enabled_count; i++) if (enabled_tones[i] < tone) slot++;
        word = phasor_file[word_frame * enabled_count + slot];
        if (word[79:76] != 4'(tone)) fail($sformatf("phasor file out of step at frame %0d tone %0d", word_frame, tone));
        phasor_valid = 1'b1;
        phasor_tone = 4'(tone);
        phasor_step = word[75:72];
        phasor_notch_enable = word[68];
        phasor_demod_re = word[63:48];
        phasor_demod_im = word[47:32];
        phasor_rebuild_re = word[31:16];
        phasor_rebuild_im = word[15:0];
        for (int c = 0; c < 4; c++) begin
          expected = gather_file[4 * (word_frame * enabled_count + slot) + c];
          entry.tone = 4'(tone);
          entry.coil = 2'(c);
          entry.error = expected[39:16];
          entry.magnitude = expected[15:0];
          entry.word = cycle;
          entry.frame = word_frame;
          gather_queue.push_back(entry);
        end
        if (update_capture && 4'(tone) == written_tone) schedule_capture();
      end else if ($urandom_range(1)) begin
        phasor_tone = 4'(tone);
      end
    end

    word_index++;
    if (word_index == 64) word_index = -1;
  endfunction

  function automatic void schedule_capture();
    capture_t capture;
    logic [79:0] line;
    for (int c = 0; c < 4; c++) begin
      line = capture_file[capture_next];
      if (capture_next >= capture_count || int'(line[79:64]) != word_frame) begin
        fail($sformatf("capture of frame %0d is not in the case's capture list", word_frame));
        return;
      end
      capture.due = cycle + 7 + c;
      capture.entry = 8'(capture_next);
      capture.value = line[63:0];
      capture_queue.push_back(capture);
      capture_next++;
    end
  endfunction

  // stream control
  task automatic start_stream(input int frames, input int pacing);
    stream_frames = frames;
    pace = pacing;
    beats_sent = 0;
    updates_started = 0;
    word_index = -1;
    word_frame = 0;
    last_start = 0;
    last_beat = 0;
    beat_wait = 0;
    start_wait = 0;
    spacing = 64;
    capture_next = 0;
    freeze_posted = -1;
    sustained_starts = 0;
    stream_active = 1'b1;
  endtask

  task automatic wait_stream();
    while (stream_active) @(posedge core_clk);
  endtask

  task automatic wait_drain();
    int limit;
    limit = 0;
    while ((residual_queue.size() > 0 || gather_queue.size() > 0 || request_queue.size() > 0 ||
            open_queue.size() > 0 || capture_queue.size() > 0) && limit < 2000) begin
      @(posedge core_clk);
      limit++;
    end
    if (limit >= 2000)
      fail($sformatf("outputs still outstanding: %0d residuals, %0d gather words, %0d answers", residual_queue.size(),
                     gather_queue.size(), open_queue.size() + request_queue.size()));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // resets
  // The reset is asserted at a chosen fraction of a cycle and released at a
  // falling edge, as the top's synchronizer does one edge after its input.
  task automatic assert_reset(input int hold, input real fraction);
    @(posedge core_clk);
    #(period_ns * fraction);
    rst_n = 1'b0;
    in_reset = 1'b1;
    stream_active = 1'b0;
    residual_queue.delete();
    gather_queue.delete();
    request_queue.delete();
    open_queue.delete();
    capture_queue.delete();
    pending_writes = 0;
    history_clear();
    written_tone = '0;
    written_freeze = 1'b0;
    sweep_seen = 1'b0;
    gather_latency_known = 1'b0;
    request_gap = 0;
    repeat (hold) @(posedge core_clk);
    @(negedge core_clk);
    junk_quiet();
    rst_n = 1'b1;
    in_reset = 1'b0;
    release_cycle = cycle;
  endtask

  function automatic void junk_quiet();
    sample_valid = 1'b0;
    phasor_valid = 1'b0;
    phasor_frame_start = 1'b0;
    config_valid = 1'b0;
  endfunction

  task automatic wait_sweep();
    while (!sweep_seen && !finished) @(posedge core_clk);
  endtask

  // checks at the end of a pass
  task automatic check_history();
    wait_drain();
    read_registers();
    read_history(0, 512);
    wait_config_idle();
  endtask

  task automatic play(input int frames, input int pacing);
    write_tone(case_history_tone);
    start_stream(frames, pacing);
    wait_stream();
    wait_drain();
  endtask

  // runs
  task automatic run_workload();
    load_case("workload");
    request_gap_max = 120;
    fork
      background_reads();
    join_none
    play(case_frames, PACE_SUSTAINED);
    background_stop = 1'b1;
    wait_drain();
    check_history();
    if (sustained_starts > 0) begin
      $display("FIGURE frame_cycles %0.2f", real'(last_start - first_start) / real'(case_frames - 1));
      $display("FIGURE latency_cycles %0d", max_latency);
    end else begin
      fail("no sustained frames, so no frame_cycles figure");
    end
  endtask

  task automatic background_reads();
    while (!background_stop && !finished) begin
      if (request_queue.size() == 0 && !in_reset && sweep_seen) begin
        if ($urandom_range(3) == 0) post(1'b0, ADDRESS_POINTER, 32'($urandom));
        else post(1'b0, 10'($urandom_range(511)), 32'($urandom));
      end
      wait_cycles(1 + $urandom_range(request_gap_max));
    end
  endtask

  task automatic run_case(input string name);
    load_case(name);
    request_gap_max = 30;
    play(case_frames, PACE_RANDOM);
    check_history();
  endtask

  // Beats are sent as soon as they may be, and update spacing steps through
  // 64 to 80 cycles, so a waiting beat is released at every offset from the
  // next update's start.
  task automatic run_release();
    load_case("workload");
    request_gap_max = 0;
    play(case_frames, PACE_RELEASE);
    check_history();
    if (waits_released_after_start == 0) fail("no waiting beat was released right after the next update start");
  endtask

  // released waiting beats, seen at the pins
  always @(posedge core_clk) begin
    if (!in_reset && residual_valid && residual_queue.size() > 0 && updates_started > 0 && stream_active) begin
      if (cycle - 1 - last_start >= 1 && cycle - 1 - last_start <= 4 && residual_queue[0].sent < last_start)
        waits_released_after_start++;
    end
  end

  task automatic run_resets();
    int frames;
    load_case("workload");
    request_gap_max = 6;

    // random inputs during the power-up reset, then a request and a beat in
    // the first cycle that the sweep allows
    junk_inputs = 1'b1;
    wait_cycles(20);
    assert_reset(4, 0.3);
    junk_inputs = 1'b0;
    write_tone(case_history_tone);
    post(1'b0, ADDRESS_TONE, 32'($urandom));
    start_stream(12, PACE_RANDOM);
    wait_sweep();
    if (open_queue.size() == 0 || open_queue[0].presented != cycle - 1)
      fail("request not presented in the first cycle of config_ready");
    if (residual_queue.size() == 0 || residual_queue[0].sent != cycle - 1)
      fail("beat not sent in the first cycle of config_ready");
    wait_stream();
    check_history();
    assert_reset(3, 0.6);
    wait_sweep();

    // A reset at each offset inside a tone's four slots, in mid-update. Every
    // pass starts from the reset before it, so the case replays exactly.
    for (int trial = 0; trial < 12; trial++) begin
      frames = 6 + trial % 3;
      write_tone(case_history_tone);
      start_stream(frames, trial < 8 ? PACE_SUSTAINED : PACE_RANDOM);
      while (!(updates_started == frames - 1 && word_index == 4 + trial) && stream_active) @(posedge core_clk);
      if (!stream_active) fail("stream ended before the reset point");
      if (trial >= 8) read_history(4 * trial, 3);
      junk_inputs = trial % 2 == 1;
      assert_reset(2 + trial % 5, 0.1 + 0.07 * trial);
      junk_inputs = 1'b0;
      wait_sweep();
      read_registers();
      read_history(0, 64);
      wait_config_idle();
    end

    // reset while a beat waits for its prediction and a history read is open
    write_tone(case_history_tone);
    start_stream(10, PACE_RELEASE);
    while (!(updates_started == 5 && word_index == 30) && stream_active) @(posedge core_clk);
    read_history(8, 2);
    wait_cycles(2);
    assert_reset(3, 0.5);
    wait_sweep();
    check_history();
    play(30, PACE_SUSTAINED);
    check_history();
  endtask

  // configuration port: requests back to back and with gaps, during captures
  task automatic run_history();
    load_case("workload");
    request_gap_max = 0;

    read_registers();
    read_history(0, 512);
    wait_config_idle();

    for (int tone = 0; tone < 16; tone++) begin
      post(1'b1, ADDRESS_TONE, {$urandom_range(32'h0FFF_FFFF), 4'(tone)});
      post(1'b0, ADDRESS_TONE, 32'($urandom));
    end
    post(1'b1, ADDRESS_CONTROL, {31'($urandom), 1'b1});
    post(1'b0, ADDRESS_CONTROL, 32'($urandom));
    post(1'b1, ADDRESS_CONTROL, {31'($urandom), 1'b0});
    post(1'b0, ADDRESS_CONTROL, 32'($urandom));
    post(1'b0, 10'h203, 32'($urandom));
    post(1'b0, 10'h3FF, 32'($urandom));
    wait_config_idle();

    // a gap after every answer, so a repeated answer has no request to hide behind
    request_gap_max = 12;
    fork
      background_reads();
    join_none
    write_tone(case_history_tone);
    start_stream(case_frames < 140 ? case_frames : 140, PACE_RANDOM);
    while (stream_active) begin
      if (request_queue.size() == 0 && updates_started > 0 && $urandom_range(7) == 0) begin
        request_gap_max = $urandom_range(1) ? 0 : 12;
        read_history(2 * (capture_next % 256), 8);
        read_registers();
      end
      @(posedge core_clk);
    end
    background_stop = 1'b1;
    request_gap_max = 12;
    wait_drain();
    check_history();
    $display("history reads that met a capture of their entry: %0d", entries_straddled);
    if (entries_straddled == 0) fail("no history read met a capture of its entry");
  endtask

  // main
  initial begin
    int seed;

    rst_n = 1'b1;
    in_reset = 1'b0;
    #0.5;
    rst_n = 1'b0;
    in_reset = 1'b1;
    cycle = 0;
    errors = 0;
    armed = 1'b0;
    finished = 1'b0;
    release_cycle = 0;
    sweep_seen = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    junk_inputs = 1'b0;
    sample_valid = 1'b0;
    sample_data = '0;
    drive_phasor_idle();
    config_valid = 1'b0;
    config_write = 1'b0;
    config_address = '0;
    config_write_data = '0;
    request_gap = 0;
    request_gap_max = 0;
    stream_active = 1'b0;
    stream_frames = 0;
    pace = PACE_RANDOM;
    beats_sent = 0;
    updates_started = 0;
    word_index = -1;
    last_start = 0;
    last_beat = 0;
    beat_wait = 0;
    start_wait = 0;
    spacing = 64;
    capture_next = 0;
    update_capture = 1'b0;
    freeze_posted = -1;
    pending_writes = 0;
    first_start = 0;
    sustained_starts = 0;
    gather_latency_known = 1'b0;
    gather_latency = 0;
    residuals_checked = 0;
    gathers_checked = 0;
    answers_checked = 0;
    entries_straddled = 0;
    max_latency = 0;
    max_answer = 0;
    waits_released_after_start = 0;
    background_stop = 1'b0;
    written_tone = '0;
    written_freeze = 1'b0;
    history_clear();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // the reset has acted at two edges before any output is judged
    @(posedge core_clk);
    @(posedge core_clk);
    armed = 1'b1;
    if (test_name != "resets") begin
      assert_reset(4, 0.3);
      wait_sweep();
    end
    case (test_name)
      "workload": run_workload();
      "strong_weak": run_case("strong_weak");
      "saturation": run_case("saturation");
      "idle": run_case("idle");
      "tones": run_case("tones");
      "release": run_release();
      "resets": run_resets();
      "history": run_history();
      default: fail({"unknown test ", test_name});
    endcase
    wait_drain();
    wait_cycles(100);
    $display("largest residual latency %0d cycles, gather latency %0d plus the coil, longest answer %0d cycles",
             max_latency, gather_latency, max_answer);
    finish_run();
  end

endmodule
