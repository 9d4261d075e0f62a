`timescale 1ns/1ps

module gate_wake_tb;

  localparam logic [7:0] CONTROL       = 8'h00;
  localparam logic [7:0] SHOTS         = 8'h01;
  localparam logic [7:0] WINDOW        = 8'h02;
  localparam logic [7:0] THRESHOLD     = 8'h03;
  localparam logic [7:0] ID            = 8'h04;
  localparam logic [7:0] THRESHOLD_MIN = 8'h05;
  localparam logic [7:0] FRAME_CYCLES  = 8'h08;
  localparam logic [7:0] DROPPED       = 8'h09;
  localparam logic [7:0] EXTRA_PEAKS   = 8'h0A;
  localparam logic [7:0] LATE_STROBES  = 8'h0B;
  localparam logic [7:0] FRAMES        = 8'h0C;
  localparam logic [7:0] TAP           = 8'h20;
  localparam logic [7:0] WALK          = 8'h40;

  localparam int BINS         = 512;
  localparam int LAST_SEARCH  = 510;
  localparam int FRAME_BUDGET = 2200;
  localparam int RECORD_DELAY = 64;
  localparam int MAX_WRITES   = 256;
  localparam int MAX_PATTERNS = 64;
  localparam int MAX_SHOTS    = 256;
  localparam int MAX_RECORDS  = 1024;
  localparam int MAX_FRAMES   = 64;
  localparam int RING_SLOTS   = 512;
  localparam int MAX_STALE    = 1024;

  localparam real ADC_PERIOD  = 10.0;
  localparam real RING_PERIOD = 100.0;
  localparam real CORE_PHASE  = 1.37;
  localparam real ADC_PHASE   = 6.1;
  localparam real RING_PHASE  = 23.3;
  localparam real WATCHDOG_US = 5000.0;

  logic       core_clk = 1'b0;
  logic       adc_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       ring_in = 1'b0;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [7:0] adc_ch0 = 8'd0;
  logic [7:0] adc_ch1 = 8'd0;
  logic [7:0] adc_ch2 = 8'd0;
  logic [7:0] adc_ch3 = 8'd0;
  logic       adc_shot = 1'b0;
  logic       rpt_ready = 1'b0;
  wire        ring_out;
  wire        rpt_clk;
  wire  [7:0] rpt_data;
  wire        rpt_valid;

  sopron_fwp dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .ring_clk  (ring_clk),
    .ring_in   (ring_in),
    .ring_out  (ring_out),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .adc_clk   (adc_clk),
    .adc_ch0   (adc_ch0),
    .adc_ch1   (adc_ch1),
    .adc_ch2   (adc_ch2),
    .adc_ch3   (adc_ch3),
    .adc_shot  (adc_shot),
    .rpt_clk   (rpt_clk),
    .rpt_data  (rpt_data),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready)
  );

  string test_name = "";
  string trial_root = "tests/trials";
  real   core_period = 0.0;
  bit    monitors_on = 1'b0;
  int    taps = 0;

  // verdict

  int    checks = 0;
  int    failures = 0;
  string first_failure = "";

  task automatic bench_fail(input string why);
    $display("BENCH FAIL %s", why);
    $error("%s", why);
    $finish;
  endtask

  task automatic check(input bit ok, input string what);
    checks++;
    if (ok) begin
      $display("check %s: ok", what);
    end else begin
      failures++;
      if (first_failure == "") begin
        first_failure = what;
      end
      $display("check %s: FAIL", what);
    end
  endtask

  task automatic finish_bench();
    $display("%0d checks, %0d failed, at %0.1f us", checks, failures, $realtime / 1000.0);
    if (failures != 0) begin
      bench_fail($sformatf("%s: %0d of %0d checks failed, first: %s", test_name, failures, checks, first_failure));
    end
    if (checks == 0) begin
      bench_fail($sformatf("%s: no check ran", test_name));
    end
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    #(WATCHDOG_US * 1000.0);
    bench_fail($sformatf("%s: watchdog, still running after %0.0f us of simulated time", test_name, WATCHDOG_US));
  end

  // clocks, asynchronous to each other

  initial begin
    wait (core_period > 0.0);
    #(CORE_PHASE);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(ADC_PHASE);
    forever begin
      adc_clk = 1'b1;
      #(ADC_PERIOD / 2.0);
      adc_clk = 1'b0;
      #(ADC_PERIOD / 2.0);
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // trial data of tests/trials/make_trials.py

  logic [31:0] trial_meta [0:7];
  logic [23:0] trial_config [0:MAX_WRITES-1];
  logic [31:0] trial_patterns [0:MAX_PATTERNS*BINS-1];
  logic [31:0] trial_shots [0:MAX_SHOTS-1];
  logic [63:0] trial_expected [0:MAX_RECORDS-1];
  logic [15:0] trial_frame_records [0:MAX_FRAMES-1];
  logic [63:0] trial_stale [0:MAX_STALE-1];
  int          trial_writes = 0;
  int          trial_pattern_count = 0;
  int          trial_shot_count = 0;
  int          trial_records = 0;
  int          trial_taps = 0;
  int          trial_n = 0;
  int          trial_extra = 0;
  int          trial_frames = 0;
  int          frame_first [0:MAX_FRAMES-1];

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      bench_fail({"cannot read ", path, " (written by tests/trials/make_trials.py)"});
    end
    $fclose(handle);
  endtask

  task automatic load_trial(input string name);
    string folder;
    int    index;
    folder = {trial_root, "/", name};
    foreach (trial_meta[i]) begin
      trial_meta[i] = 32'd0;
    end
    foreach (trial_frame_records[i]) begin
      trial_frame_records[i] = 16'hFFFF;
    end
    require_file({folder, "/meta.hex"});
    require_file({folder, "/config.hex"});
    require_file({folder, "/patterns.hex"});
    require_file({folder, "/shots.hex"});
    require_file({folder, "/expected.hex"});
    require_file({folder, "/frames.hex"});
    require_file({folder, "/stale.hex"});
    $readmemh({folder, "/meta.hex"}, trial_meta);
    trial_writes = int'(trial_meta[0]);
    trial_pattern_count = int'(trial_meta[1]);
    trial_shot_count = int'(trial_meta[2]);
    trial_records = int'(trial_meta[3]);
    trial_taps = int'(trial_meta[4]);
    trial_n = int'(trial_meta[5]);
    trial_extra = int'(trial_meta[6]);
    trial_frames = int'(trial_meta[7]);
    if (trial_writes < 1 || trial_writes > MAX_WRITES || trial_pattern_count < 1 || trial_pattern_count > MAX_PATTERNS
        || trial_shot_count < 1 || trial_shot_count > MAX_SHOTS || trial_records > MAX_RECORDS
        || trial_frames < 1 || trial_frames > MAX_FRAMES || trial_n < 4 || trial_n > 256
        || trial_shot_count != trial_n * trial_frames) begin
      bench_fail($sformatf("%s/meta.hex holds sizes out of range", folder));
    end
    $readmemh({folder, "/config.hex"}, trial_config);
    $readmemh({folder, "/patterns.hex"}, trial_patterns);
    $readmemh({folder, "/shots.hex"}, trial_shots);
    $readmemh({folder, "/expected.hex"}, trial_expected);
    $readmemh({folder, "/frames.hex"}, trial_frame_records);
    foreach (trial_stale[i]) begin
      trial_stale[i] = {64{1'b1}};
    end
    $readmemh({folder, "/stale.hex"}, trial_stale);

    // the records of each frame, in order, as frames.hex counts them
    index = 0;
    for (int f = 0; f < trial_frames; f++) begin
      if (trial_frame_records[f] === 16'hFFFF || ^trial_frame_records[f] === 1'bx) begin
        bench_fail($sformatf("%s/frames.hex holds fewer than %0d frames", folder, trial_frames));
      end
      frame_first[f] = index;
      for (int i = index; i < index + int'(trial_frame_records[f]); i++) begin
        if (i >= trial_records || int'(trial_expected[i][63:56]) != (f & 255)) begin
          bench_fail($sformatf("%s: expected.hex does not match frames.hex at record %0d", folder, i));
        end
      end
      index += int'(trial_frame_records[f]);
    end
    if (index != trial_records) begin
      bench_fail($sformatf("%s: frames.hex counts %0d records, meta.hex %0d", folder, index, trial_records));
    end
    for (int s = 0; s < trial_shot_count; s++) begin
      if (^trial_shots[s] === 1'bx || int'(trial_shots[s][7:0]) >= trial_pattern_count) begin
        bench_fail($sformatf("%s/shots.hex: shot %0d names no pattern", folder, s));
      end
    end
    $display("trial %s: %0d writes, %0d patterns, %0d shots, %0d frames of %0d shots, %0d records, TAPS %0d",
             name, trial_writes, trial_pattern_count, trial_shot_count, trial_frames, trial_n, trial_records, trial_taps);
  endtask

  function automatic int frame_last(input int frame);
    return frame_first[frame] + int'(trial_frame_records[frame]) - 1;
  endfunction

  function automatic string record_text(input logic [63:0] record);
    return $sformatf("frame %0d ch %0d echo %0d range %0d/64 amplitude %0d class %0d plateau %0d sat %0d",
                     record[63:56], record[50:49], record[48:46], $signed(record[15:0]), record[39:16],
                     record[45:40], record[51], record[52]);
  endfunction

  // adc drive: a shot is a strobe with bin 0 and 512 samples on consecutive
  // adc_clk edges; between shots the pads carry random codes and no strobe

  typedef struct {
    int pattern;
    int gap;
  } shot_t;

  shot_t shot_queue [$];
  int    adc_state = 0;
  int    adc_gap = 0;
  int    adc_pattern = 0;
  int    adc_bin = 0;
  int    shots_started = 0;
  int    shots_done = 0;
  real   last_sample_at = 0.0;
  real   first_sample_at = 0.0;

  task automatic adc_step();
    logic [31:0] word;
    logic        strobe;
    shot_t       shot;
    if (adc_state == 0 && shot_queue.size() > 0) begin
      shot = shot_queue.pop_front();
      adc_gap = shot.gap;
      adc_pattern = shot.pattern;
      adc_state = 1;
    end
    if (adc_state == 1) begin
      if (adc_gap > 0) begin
        adc_gap--;
      end else begin
        adc_state = 2;
        adc_bin = 0;
        shots_started++;
      end
    end
    strobe = 1'b0;
    if (adc_state == 2) begin
      word = trial_patterns[adc_pattern * BINS + adc_bin];
      strobe = adc_bin == 0;
      if (adc_bin == 0) begin
        // the sample is taken on the next rising edge
        first_sample_at = $realtime + ADC_PERIOD - 2.0;
      end
      if (adc_bin == BINS - 1) begin
        adc_state = 0;
        shots_done++;
        last_sample_at = $realtime + ADC_PERIOD - 2.0;
      end
      adc_bin++;
    end else begin
      word = $urandom;
    end
    adc_shot = strobe;
    {adc_ch3, adc_ch2, adc_ch1, adc_ch0} = word;
  endtask

  always @(posedge adc_clk) begin
    #(2.0);
    if (rst_n) begin
      adc_step();
    end
  end

  function automatic bit adc_idle();
    return adc_state == 0 && shot_queue.size() == 0;
  endfunction

  task automatic wait_adc_idle();
    while (!adc_idle()) begin
      #(50.0);
    end
  endtask

  task automatic queue_frame(input int frame, input bit with_gap);
    shot_t shot;
    for (int s = frame * trial_n; s < (frame + 1) * trial_n; s++) begin
      shot.pattern = int'(trial_shots[s][7:0]);
      shot.gap = with_gap ? int'(trial_shots[s][31:8]) : 0;
      shot_queue.push_back(shot);
    end
  endtask

  // report receiver, always ready: a byte moves on a rising edge of rpt_clk
  // with rpt_valid and rpt_ready high, eight bytes a record, bits 7:0 first

  logic [63:0] received [$];
  real         received_at [$];
  int          byte_index = 0;
  logic [63:0] record_bytes = 64'd0;
  int          pin_faults = 0;

  task automatic pin_fault(input string text);
    pin_faults++;
    if (pin_faults <= 5) begin
      $display("pin FAIL %s at %0.3f ns", text, $realtime);
    end
  endtask

  always @(posedge rpt_clk) begin
    if (!rst_n || !monitors_on) begin
      byte_index = 0;
    end else begin
      if (rpt_valid !== 1'b0 && rpt_valid !== 1'b1) begin
        pin_fault("rpt_valid unknown");
      end else if (byte_index != 0 && rpt_valid !== 1'b1) begin
        pin_fault($sformatf("rpt_valid low after byte %0d of a record", byte_index - 1));
      end
      if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
        if (^rpt_data === 1'bx) begin
          pin_fault("rpt_data unknown in a byte that moves");
        end
        record_bytes[byte_index * 8 +: 8] = rpt_data;
        byte_index++;
        if (byte_index == 8) begin
          byte_index = 0;
          received.push_back(record_bytes);
          received_at.push_back($realtime);
        end
      end
    end
  end

  // Channel 0's records of a frame as the model gives them with bins 0 and 1
  // of channel 0 taken from elsewhere (stale.hex): names the source that the
  // received records of that frame match, if any.
  function automatic string stale_source(input int frame);
    logic [63:0] got [$];
    int          index;
    int          count;
    bit          same;
    string       names [4];
    names[0] = "zero";
    names[1] = "channel 0 bins 2 and 3";
    names[2] = "channel 3 bins 510 and 511 of the previous frame";
    names[3] = "channel 0 bins 510 and 511 of the previous frame";
    foreach (received[i]) begin
      if (int'(received[i][63:56]) == (frame & 255) && received[i][50:49] == 2'd0) begin
        got.push_back(received[i]);
      end
    end
    index = 0;
    while (index < MAX_STALE && trial_stale[index] !== {64{1'b1}}) begin
      count = int'(trial_stale[index][7:0]);
      if (int'(trial_stale[index][31:16]) == frame && count == got.size() && trial_stale[index][15:8] < 8'd4) begin
        same = 1'b1;
        for (int k = 0; k < count; k++) begin
          same &= trial_stale[index + 1 + k] === got[k];
        end
        if (same) begin
          return names[trial_stale[index][9:8]];
        end
      end
      index += 1 + count;
    end
    return "";
  endfunction

  // ring host: 43-bit frames, each bit put on ring_in after a rising edge of
  // ring_clk, sampled by the die on the next rising edge and seen back on
  // ring_out one edge later

  logic [42:0] ring_queue [$];
  int          ring_queue_id [$];
  logic [42:0] ring_shift = 43'd0;
  int          ring_shift_id = -1;
  int          ring_left = 0;
  int          ring_index = 0;
  int          ring_tag_sent = -1;
  int          ring_tag_due = -1;
  int          ring_next = 0;
  int          ring_quiet = 0;
  int          ring_faults = 0;
  logic [42:0] ring_sent [0:RING_SLOTS-1];
  logic [42:0] ring_got [0:RING_SLOTS-1];
  int          ring_done [0:RING_SLOTS-1];
  real         ring_landed [0:RING_SLOTS-1];

  always @(posedge ring_clk) begin
    logic sample;
    int   tag;
    int   slot;
    sample = ring_out;
    tag = ring_tag_due;
    if (!rst_n) begin
      ring_quiet = 4;
    end else if (ring_quiet > 0) begin
      ring_quiet--;
    end
    if (tag >= 0) begin
      slot = (tag >> 6) % RING_SLOTS;
      ring_got[slot][tag & 63] = sample;
      if ((tag & 63) == 42) begin
        ring_done[slot] = tag >> 6;
      end
    end else if (monitors_on && ring_quiet == 0 && sample !== 1'b0) begin
      ring_faults++;
      pin_fault("ring_out not zero between frames");
    end
    // the die samples the bit that was sent before this edge
    if (ring_tag_sent >= 0 && (ring_tag_sent & 63) == 35) begin
      ring_landed[(ring_tag_sent >> 6) % RING_SLOTS] = $realtime;
    end
    ring_tag_due = ring_tag_sent;
    #(10.0);
    if (ring_left == 0 && ring_queue.size() > 0) begin
      ring_shift = ring_queue.pop_front();
      ring_shift_id = ring_queue_id.pop_front();
      ring_left = (ring_shift_id >= 0) ? 43 : int'(ring_shift);
      ring_index = 0;
    end
    if (ring_left > 0 && ring_shift_id >= 0) begin
      ring_in = ring_shift[ring_index];
      ring_tag_sent = ring_shift_id * 64 + ring_index;
    end else begin
      ring_in = 1'b0;
      ring_tag_sent = -1;
    end
    if (ring_left > 0) begin
      ring_left--;
      ring_index++;
    end
  end

  function automatic logic [42:0] ring_frame(input logic write, input logic [7:0] address, input logic [15:0] data);
    logic [42:0] frame;
    frame = 43'd0;
    frame[0] = 1'b1;
    frame[4:1] = 4'd0;
    frame[5] = write;
    frame[13:6] = address;
    frame[35:20] = data;
    return frame;
  endfunction

  function automatic string frame_text(input logic [42:0] frame);
    return $sformatf("hop %0d %s %02h data %04h gaps %02h/%02h ack %0d", frame[4:1], frame[5] ? "write" : "read",
                     frame[13:6], frame[35:20], frame[19:14], frame[41:36], frame[42]);
  endfunction

  task automatic ring_push(input logic [42:0] frame, output int id);
    id = ring_next;
    ring_next++;
    ring_sent[id % RING_SLOTS] = frame;
    ring_done[id % RING_SLOTS] = -1;
    ring_landed[id % RING_SLOTS] = 0.0;
    ring_queue.push_back(frame);
    ring_queue_id.push_back(id);
  endtask

  task automatic ring_idle(input int count);
    ring_queue.push_back(43'(count));
    ring_queue_id.push_back(-1);
  endtask

  task automatic ring_wait_idle();
    while (ring_queue.size() > 0 || ring_left > 0 || ring_tag_due >= 0) begin
      @(posedge ring_clk);
    end
  endtask

  // The target takes hop count 0, passes it on as 15, and sets the
  // acknowledge; a read's data field carries the register, a write's is
  // passed on unchanged. Everything else comes back as sent.
  task automatic ring_finish(input int id, output logic [15:0] data, output bit right);
    logic [42:0] sent;
    logic [42:0] got;
    logic [42:0] want;
    logic [42:0] mask;
    while (ring_done[id % RING_SLOTS] != id) begin
      @(posedge ring_clk);
    end
    sent = ring_sent[id % RING_SLOTS];
    got = ring_got[id % RING_SLOTS];
    want = sent;
    want[4:1] = 4'hF;
    want[42] = 1'b1;
    mask = {43{1'b1}};
    if (!sent[5]) begin
      mask[35:20] = 16'd0;
    end
    right = (got & mask) === (want & mask) && ^got !== 1'bx;
    data = got[35:20];
    if (!right) begin
      ring_faults++;
      $display("ring FAIL sent %s, returned %s", frame_text(sent), frame_text(got));
    end
  endtask

  task automatic push_write(input logic [7:0] address, input logic [15:0] data, output int id);
    ring_push(ring_frame(1'b1, address, data), id);
  endtask

  task automatic push_read(input logic [7:0] address, output int id);
    ring_push(ring_frame(1'b0, address, 16'd0), id);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data, output bit acknowledged);
    int          id;
    logic [15:0] unused;
    push_write(address, data, id);
    ring_finish(id, unused, acknowledged);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] data, output bit acknowledged);
    int id;
    push_read(address, id);
    ring_finish(id, data, acknowledged);
  endtask

  task automatic read_check(input logic [7:0] address, input logic [15:0] want, input string what);
    logic [15:0] value;
    bit          acknowledged;
    string       answer;
    ring_read(address, value, acknowledged);
    answer = acknowledged ? "" : " unacknowledged";
    check(acknowledged && value === want, $sformatf("%s: %02h reads %04h%s, %04h due", what, address, value, answer, want));
  endtask

  // the value a register reads after a write, from the register map
  function automatic logic [15:0] written_value(input logic [7:0] address, input logic [15:0] data);
    if (address == CONTROL || address == WINDOW) begin
      return data & 16'h0003;
    end
    if (address == SHOTS) begin
      return (data[7:0] < 8'd3) ? 16'h0003 : {8'h00, data[7:0]};
    end
    if (address == THRESHOLD) begin
      return data & 16'h00FF;
    end
    if (address == THRESHOLD_MIN) begin
      return data;
    end
    return {{8{data[7]}}, data[7:0]};
  endfunction

  // common steps

  task automatic power_up();
    logic [15:0] value;
    bit          acknowledged;
    rst_n = 1'b0;
    monitors_on = 1'b0;
    rpt_ready = 1'b0;
    #(400.0);
    @(posedge ring_clk);
    #(40.0);
    rst_n = 1'b1;
    rpt_ready = 1'b1;
    monitors_on = 1'b1;
    // the idle run of the ring alignment and the reset synchronizer
    ring_idle(60);
    ring_read(ID, value, acknowledged);
    taps = int'(value[7:0]);
    check(acknowledged && value[15:8] == 8'hF5 && taps >= 12 && taps <= 24,
          $sformatf("ID reads %04h after rst_n", value));
    if (trial_taps != 0 && taps != trial_taps) begin
      bench_fail($sformatf("the die has TAPS %0d, the trial data were made for %0d", taps, trial_taps));
    end
  endtask

  // the trial's writes back to back, then every register read back
  task automatic apply_config();
    int          ids [$];
    int          id;
    bit          acknowledged;
    bit          all_right;
    int          wrong;
    logic [7:0]  address;
    logic [15:0] value;
    logic [15:0] due [0:255];
    bit          written [0:255];
    foreach (written[a]) begin
      written[a] = 1'b0;
    end
    for (int i = 0; i < trial_writes; i++) begin
      address = trial_config[i][23:16];
      push_write(address, trial_config[i][15:0], id);
      ids.push_back(id);
      due[address] = written_value(address, trial_config[i][15:0]);
      written[address] = 1'b1;
    end
    all_right = 1'b1;
    foreach (ids[j]) begin
      ring_finish(ids[j], value, acknowledged);
      all_right &= acknowledged;
    end
    check(all_right, $sformatf("%0d configuration writes back to back, each acknowledged", trial_writes));
    ids.delete();
    for (int a = 0; a < 256; a++) begin
      if (written[a]) begin
        push_read(8'(a), id);
        ids.push_back(id);
      end
    end
    wrong = 0;
    foreach (ids[j]) begin
      ring_finish(ids[j], value, acknowledged);
      address = ring_sent[ids[j] % RING_SLOTS][13:6];
      if (!acknowledged || value !== due[address]) begin
        wrong++;
        if (wrong <= 4) begin
          $display("note: %02h reads %04h after the configuration, %04h written", address, value, due[address]);
        end
      end
    end
    check(wrong == 0, $sformatf("%0d configured registers read back, %0d wrong", ids.size(), wrong));
  endtask

  task automatic read_counter(input logic [7:0] address, output int value);
    logic [15:0] data;
    bit          acknowledged;
    ring_read(address, data, acknowledged);
    value = acknowledged ? int'(data) : -1;
  endtask

  // compares the records received from index first on with the trial's
  // records first to last; returns how many matched
  task automatic compare_records(input int first, input int last, input string label, output int matched);
    int shown;
    matched = 0;
    shown = 0;
    for (int i = first; i <= last; i++) begin
      if (i < received.size() && received[i] === trial_expected[i]) begin
        matched++;
      end else if (shown < 6) begin
        shown++;
        if (i < received.size()) begin
          $display("record FAIL %s #%0d: got  %016h %s", label, i, received[i], record_text(received[i]));
        end else begin
          $display("record FAIL %s #%0d: none received", label, i);
        end
        $display("record FAIL %s #%0d: want %016h %s", label, i, trial_expected[i], record_text(trial_expected[i]));
      end
    end
  endtask

  task automatic wait_received(input int count, input real limit_ns);
    real start;
    start = $realtime;
    while (received.size() < count && $realtime - start < limit_ns) begin
      #(20.0);
    end
  endtask

  task automatic check_counters(input string label, input int frames, input int extra);
    int value;
    read_counter(FRAMES, value);
    check(value == frames, $sformatf("%s: FRAMES %0d, %0d due", label, value, frames));
    read_counter(EXTRA_PEAKS, value);
    check(value == extra, $sformatf("%s: EXTRA_PEAKS %0d, %0d due", label, value, extra));
    read_counter(DROPPED, value);
    check(value == 0, $sformatf("%s: DROPPED %0d, 0 due", label, value));
    read_counter(LATE_STROBES, value);
    check(value == 0, $sformatf("%s: LATE_STROBES %0d, 0 due", label, value));
  endtask

  // the time a frame's processing may take after its last sample: the
  // budget, the sample FIFO and report FIFO crossings and one record on the bus
  function automatic real frame_deadline_ns();
    return real'(FRAME_BUDGET + 100) * core_period + 30.0 * ADC_PERIOD;
  endfunction

  // trial 1: frames that end while the accumulators are idle

  task automatic test_idle_frame_end();
    real ends [0:MAX_FRAMES-1];
    real starts [0:MAX_FRAMES-1];
    int  matched;
    int  matched0;
    int  due0;
    int  gap;
    int  idle_ends;
    string source;
    int  value;
    load_trial("idle_frame_end");
    power_up();
    apply_config();
    // no traffic: the sample FIFOs empty and the accumulation gate closed
    #(5000.0);
    for (int f = 0; f < trial_frames; f++) begin
      queue_frame(f, 1'b1);
    end
    for (int f = 0; f < trial_frames; f++) begin
      wait (shots_started > f * trial_n);
      starts[f] = first_sample_at;
      wait (shots_done >= (f + 1) * trial_n);
      ends[f] = last_sample_at;
    end
    wait_received(trial_records, frame_deadline_ns());
    // anything after the last record is extra
    #(10000.0);

    idle_ends = 0;
    for (int f = 0; f < trial_frames; f++) begin
      gap = (f + 1 < trial_frames) ? $rtoi(starts[f + 1] - ends[f]) : -1;
      if (gap < 0 || gap >= 200) begin
        idle_ends++;
      end
      compare_records(frame_first[f], frame_last(f), $sformatf("frame %0d", f), matched);
      matched0 = 0;
      due0 = 0;
      for (int i = frame_first[f]; i <= frame_last(f); i++) begin
        if (trial_expected[i][50:49] == 2'd0) begin
          due0++;
          if (i < received.size() && received[i] === trial_expected[i]) begin
            matched0++;
          end
        end
      end
      source = (matched0 == due0) ? "" : stale_source(f);
      if (source != "") begin
        source = {" (as the model's with bins 0 and 1 of channel 0 taken from ", source, ")"};
      end
      check(matched == int'(trial_frame_records[f]) && matched0 == due0,
            $sformatf("frame %0d, %s: %0d of %0d records as the model, channel 0 %0d of %0d%s", f,
                      (gap < 0) ? "the last, then idle" :
                      (gap >= 200) ? $sformatf("ends idle, next samples %0d ns after its last", gap) :
                      $sformatf("next samples %0d ns after its last (accumulators busy)", gap),
                      matched, trial_frame_records[f], matched0, due0, source));
    end
    check(idle_ends >= 4, $sformatf("%0d of %0d frames end while the accumulators are idle", idle_ends, trial_frames));
    check(received.size() == trial_records,
          $sformatf("%0d records received, %0d due", received.size(), trial_records));
    check_counters("idle_frame_end", trial_frames, trial_extra);
    read_counter(FRAME_CYCLES, value);
    check(value > 3 * BINS && value <= FRAME_BUDGET,
          $sformatf("FRAME_CYCLES %0d within %0d to %0d", value, 3 * BINS + 1, FRAME_BUDGET));
    check(pin_faults == 0 && ring_faults == 0, $sformatf("%0d pin and %0d ring faults", pin_faults, ring_faults));
  endtask

  // trial 2: ring writes while the register file's clock is gated

  task automatic gated_write(input logic [7:0] address, input logic [15:0] data, input string what);
    bit acknowledged;
    // 64 idle ring bits, 6.4 us with no access: the register gate is closed
    ring_idle(64);
    ring_write(address, data, acknowledged);
    check(acknowledged, $sformatf("%s: write %04h to %02h acknowledged", what, data, address));
    ring_idle(64);
    read_check(address, written_value(address, data), $sformatf("%s, read back", what));
  endtask

  task automatic test_ring_gated_write();
    logic [7:0]  addresses [$];
    logic [15:0] values [$];
    logic [15:0] due [0:255];
    logic [15:0] value;
    int          ids [$];
    int          id;
    int          wrong;
    bit          acknowledged;
    bit          all_right;
    logic [7:0]  last_tap;
    shot_t       shot;
    power_up();
    ring_wait_idle();
    #(20000.0);

    // reset values, read without writes
    read_check(THRESHOLD, 16'h0030, "THRESHOLD at reset");
    read_check(THRESHOLD_MIN, 16'h0000, "THRESHOLD_MIN at reset");
    read_check(SHOTS, 16'h0003, "SHOTS at reset");

    // single writes, each after a quiet time
    gated_write(THRESHOLD, 16'h005A, "THRESHOLD after 20 us without traffic");
    gated_write(THRESHOLD_MIN, 16'hA55A, "THRESHOLD_MIN alone");
    gated_write(THRESHOLD_MIN, 16'hFFFF, "THRESHOLD_MIN all ones");
    gated_write(THRESHOLD_MIN, 16'h0000, "THRESHOLD_MIN back to zero");
    gated_write(THRESHOLD_MIN, 16'h8001, "THRESHOLD_MIN end bits");
    gated_write(WINDOW, 16'h0001, "WINDOW alone");
    gated_write(WALK + 8'd17, 16'h00C4, "WALK 17 alone");

    // writes back to back, no idle bit between the frames, the same
    // register written twice with the later value kept, then read back to back
    last_tap = TAP + 8'(taps - 1);
    addresses = '{SHOTS, WINDOW, THRESHOLD, THRESHOLD_MIN, TAP, last_tap, WALK, WALK + 8'd63, THRESHOLD_MIN};
    values = '{16'h0027, 16'h0002, 16'h00C3, 16'h1234, 16'h0081, 16'h007F, 16'h0080, 16'h003C, 16'hBEEF};
    ring_idle(64);
    all_right = 1'b1;
    foreach (addresses[i]) begin
      push_write(addresses[i], values[i], id);
      ids.push_back(id);
      due[addresses[i]] = written_value(addresses[i], values[i]);
    end
    foreach (ids[j]) begin
      ring_finish(ids[j], value, acknowledged);
      all_right &= acknowledged;
    end
    check(all_right, $sformatf("%0d writes back to back, each acknowledged", ids.size()));
    ids.delete();
    foreach (addresses[i]) begin
      push_read(addresses[i], id);
      ids.push_back(id);
    end
    wrong = 0;
    foreach (ids[j]) begin
      ring_finish(ids[j], value, acknowledged);
      if (!acknowledged || value !== due[addresses[j]]) begin
        wrong++;
        $display("note: %02h reads %04h after the writes back to back, %04h due", addresses[j], value, due[addresses[j]]);
      end
    end
    check(wrong == 0, $sformatf("%0d registers read back after the writes back to back (THRESHOLD_MIN %04h), %0d wrong",
                                addresses.size(), due[THRESHOLD_MIN], wrong));

    // a write and, in the very next frame, the read of the same register
    ring_idle(64);
    push_write(THRESHOLD_MIN, 16'h0F0F, id);
    ids.delete();
    ids.push_back(id);
    push_read(THRESHOLD_MIN, id);
    ids.push_back(id);
    ring_finish(ids[0], value, acknowledged);
    all_right = acknowledged;
    ring_finish(ids[1], value, acknowledged);
    check(all_right && acknowledged && value === 16'h0F0F,
          $sformatf("THRESHOLD_MIN written and read in the next frame reads %04h, 0f0f due", value));

    // a write while frames are accumulated and processed, the other core
    // gates open, then one after the die has gone quiet again: two frames of
    // four flat shots, which the taps written above filter to zero
    gated_write(SHOTS, 16'h0003, "SHOTS alone");
    for (int i = 0; i < BINS; i++) begin
      trial_patterns[i] = 32'h0A0A0A0A;
    end
    shot.pattern = 0;
    shot.gap = 0;
    for (int i = 0; i < 8; i++) begin
      shot_queue.push_back(shot);
    end
    wait (shots_started >= 5);
    gated_write(THRESHOLD_MIN, 16'h5A5A, "THRESHOLD_MIN with samples streaming");
    wait_adc_idle();
    #(30000.0);
    gated_write(THRESHOLD_MIN, 16'hC33C, "THRESHOLD_MIN after the frames, die quiet");
    read_check(FRAMES, 16'h0002, "FRAMES after two frames of zero echoes");
    check(received.size() == 0, $sformatf("%0d records from flat frames, none due", received.size()));
    check(pin_faults == 0 && ring_faults == 0, $sformatf("%0d pin and %0d ring faults", pin_faults, ring_faults));
  endtask

  // trial 3: the last record of a frame as late as it can be

  task automatic test_last_record();
    int  matched;
    int  value;
    int  low;
    int  high;
    int  cycles;
    real   end_at;
    real   took;
    string timing;
    load_trial("last_record");
    power_up();
    apply_config();
    #(5000.0);
    for (int f = 0; f < trial_frames; f++) begin
      // one frame, then nothing until its records are out
      queue_frame(f, 1'b0);
      wait (shots_done >= (f + 1) * trial_n);
      end_at = last_sample_at;
      wait_received(frame_last(f) + 1, end_at + frame_deadline_ns() - $realtime);
      compare_records(frame_first[f], frame_last(f), $sformatf("frame %0d", f), matched);
      if (received.size() <= frame_last(f)) begin
        timing = $sformatf("not out %0d ns after the last sample", $rtoi(frame_deadline_ns()));
        took = -1.0;
      end else begin
        took = received_at[frame_last(f)] - end_at;
        timing = (took < 0.0) ? "due, but a record came in its place before the frame's last sample"
                              : $sformatf("out %0d ns (%0d core cycles) after the last sample", $rtoi(took),
                                          $rtoi(took / core_period));
      end
      check(matched == int'(trial_frame_records[f]) && took >= 0.0,
            $sformatf("frame %0d: %0d of %0d records as the model, the last (channel 3, bin %0d) %s", f, matched,
                      trial_frame_records[f], LAST_SEARCH, timing));
      // the die stays quiet: no record follows
      #(5000.0);
      check(received.size() == frame_last(f) + 1,
            $sformatf("frame %0d: %0d records received in all, %0d due", f, received.size(), frame_last(f) + 1));
    end
    check_counters("last_record", trial_frames, trial_extra);
    // FRAME_CYCLES ends with the write of the last record, which follows
    // the filter output of channel 3's bin 510
    read_counter(FRAME_CYCLES, cycles);
    low = 3 * BINS + LAST_SEARCH;
    high = 3 * BINS + LAST_SEARCH + RECORD_DELAY;
    $display("FIGURE frame_cycles %0d", cycles);
    check(cycles >= low && cycles <= high && cycles <= FRAME_BUDGET,
          $sformatf("FRAME_CYCLES %0d within %0d to %0d", cycles, low, high));
    check(pin_faults == 0 && ring_faults == 0, $sformatf("%0d pin and %0d ring faults", pin_faults, ring_faults));
  endtask

  initial begin
    real period;
    if (!$value$plusargs("test=%s", test_name)) begin
      bench_fail("no +test=NAME given");
    end
    if (!$value$plusargs("period_ns=%f", period)) begin
      bench_fail("no +period_ns=P given");
    end
    if (period < 2.0 || period > 50.0) begin
      bench_fail($sformatf("+period_ns=%f out of range", period));
    end
    void'($value$plusargs("trials=%s", trial_root));
    core_period = period;
    $display("test %s, core_clk %0.3f ns, adc_clk %0.1f ns, ring_clk %0.1f ns", test_name, core_period, ADC_PERIOD,
             RING_PERIOD);
    case (test_name)
      "idle_frame_end": test_idle_frame_end();
      "ring_gated_write": test_ring_gated_write();
      "last_record": test_last_record();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
