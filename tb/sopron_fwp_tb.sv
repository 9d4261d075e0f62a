`timescale 1ns/1ps

module sopron_fwp_tb;

  localparam logic [7:0] CONTROL      = 8'h00;
  localparam logic [7:0] SHOTS        = 8'h01;
  localparam logic [7:0] WINDOW       = 8'h02;
  localparam logic [7:0] THRESHOLD    = 8'h03;
  localparam logic [7:0] ID           = 8'h04;
  localparam logic [7:0] FRAME_CYCLES = 8'h08;
  localparam logic [7:0] DROPPED      = 8'h09;
  localparam logic [7:0] EXTRA_PEAKS  = 8'h0A;
  localparam logic [7:0] LATE_STROBES = 8'h0B;
  localparam logic [7:0] FRAMES       = 8'h0C;
  localparam logic [7:0] TAP          = 8'h20;
  localparam logic [7:0] WALK         = 8'h40;

  localparam int BINS         = 512;
  localparam int MAX_PATTERNS = 256;
  localparam int MAX_RECORDS  = 65536;
  localparam int MAX_WRITES   = 1024;
  localparam int FIFO_DEPTH   = 256;
  localparam int FRAME_BUDGET = 2200;
  localparam int RECORD_DELAY = 64;
  localparam int ON_BUS       = 2;
  localparam int TX_HELD      = 2;
  localparam int RING_SLOTS   = 1024;

  localparam real RING_PERIOD = 100.0;
  localparam real SLOW_PERIOD = 9.5;
  localparam real WAIT_PERIOD = 25.0;
  localparam real CORE_PHASE  = 1.37;
  localparam real ADC_PHASE   = 6.1;
  localparam real RING_PHASE  = 23.3;

  localparam int PATTERN_IDLE = -1;
  localparam int PATTERN_ZERO = -2;
  localparam int PATTERN_ECHO = -3;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_STALL  = 4;

  localparam int KEEP_CHECK   = 0;
  localparam int KEEP_COLLECT = 1;
  localparam int KEEP_IGNORE  = 2;

  localparam int ANSWER_NONE = 0;
  localparam int ANSWER_ACK  = 1;
  localparam int ANSWER_NACK = 2;
  localparam int ANSWER_ANY  = 3;

  localparam int RESET_PIN  = 0;
  localparam int RESET_CORE = 1;
  localparam int RESET_ADC  = 2;

  logic       core_clk;
  logic       adc_clk;
  logic       ring_clk;
  logic       rst_n;
  logic       ring_in;
  logic       scan_en;
  logic       test_mode;
  logic [7:0] adc_ch0;
  logic [7:0] adc_ch1;
  logic [7:0] adc_ch2;
  logic [7:0] adc_ch3;
  logic       adc_shot;
  logic       rpt_ready;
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
  string case_root = "tests/cases";
  real   core_period = 7.142;
  real   core_half = 3.571;
  int    errors = 0;
  int    checks = 0;
  int    taps = 0;
  bit    monitors_on = 1'b0;

  // verdict

  task automatic check(input bit ok, input string what);
    checks++;
    if (ok) begin
      $display("check %s: ok", what);
    end else begin
      errors++;
      $display("check %s: FAIL", what);
    end
  endtask

  task automatic stop_bench(input string why);
    $display("FAIL %s", why);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic finish_bench();
    $display("%0d checks, %0d faults, at %0.1f us", checks, errors, $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  int pin_faults = 0;

  task automatic pin_fault(input string text);
    pin_faults++;
    errors++;
    if (pin_faults <= 10) begin
      $display("pin FAIL %s at %0.3f ns", text, $realtime);
    end
  endtask

  // clocks

  bit       clocks_held = 1'b0;
  real      adc_mean = 10.0;
  real      adc_jitter = 0.0;
  real      adc_next_rise = 0.0;

  function automatic real adc_period_next();
    real period;
    period = adc_mean;
    if (adc_jitter > 0.0) begin
      period = adc_mean + adc_jitter * (real'(int'($urandom_range(0, 2000)) - 1000) / 1000.0);
    end
    return real'($rtoi(period * 500.0)) / 500.0;
  endfunction

  initial begin
    core_clk = 1'b0;
    #(CORE_PHASE);
    forever begin
      core_clk = 1'b1;
      #(core_half);
      core_clk = 1'b0;
      #(core_half);
      if (clocks_held) begin
        wait (!clocks_held);
        #(CORE_PHASE);
      end
    end
  end

  initial begin
    real period;
    adc_clk = 1'b0;
    adc_next_rise = ADC_PHASE;
    #(ADC_PHASE);
    forever begin
      period = adc_period_next();
      adc_next_rise = $realtime + period;
      adc_clk = 1'b1;
      #(period / 2.0);
      adc_clk = 1'b0;
      #(period / 2.0);
      if (clocks_held) begin
        wait (!clocks_held);
        adc_next_rise = $realtime + ADC_PHASE;
        #(ADC_PHASE);
      end
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
      if (clocks_held) begin
        wait (!clocks_held);
        #(RING_PHASE);
      end
    end
  end

  // Every clock is parked low and restarted with fixed phases, so that a trial
  // repeated after it sees the same synchronizer timing.
  task automatic realign_clocks();
    clocks_held = 1'b1;
    #(250.0);
    clocks_held = 1'b0;
  endtask

  // case data

  string       case_name = "";
  logic [31:0] case_meta [0:7];
  logic [23:0] case_config [0:MAX_WRITES-1];
  logic [31:0] shot_memory [0:MAX_PATTERNS*BINS-1];
  logic [63:0] case_expected [0:MAX_RECORDS-1];
  int          record_frame [0:MAX_RECORDS-1];
  int          case_writes = 0;
  int          case_patterns = 0;
  int          case_shots = 0;
  int          case_records = 0;
  int          case_taps = 0;
  int          case_n = 0;
  int          case_extra = 0;
  int          case_frames = 0;
  bit          case_channel3 = 1'b0;

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      stop_bench({"cannot read ", path});
    end
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string folder;
    int    unwrapped;
    int    step;
    folder = {case_root, "/", name};
    require_file({folder, "/meta.hex"});
    require_file({folder, "/config.hex"});
    require_file({folder, "/shots.hex"});
    require_file({folder, "/expected.hex"});
    for (int i = 0; i < 8; i++) begin
      case_meta[i] = 32'd0;
    end
    $readmemh({folder, "/meta.hex"}, case_meta);
    case_writes = int'(case_meta[0]);
    case_patterns = int'(case_meta[1]);
    case_shots = int'(case_meta[2]);
    case_records = int'(case_meta[3]);
    case_taps = int'(case_meta[4]);
    case_n = int'(case_meta[5]);
    case_extra = int'(case_meta[6]);
    case_frames = int'(case_meta[7]);
    if (case_writes > MAX_WRITES || case_patterns < 1 || case_patterns > MAX_PATTERNS || case_records > MAX_RECORDS
        || case_n < 4 || case_n > 256 || case_shots < 1) begin
      stop_bench($sformatf("case %s has sizes out of range in meta.hex", name));
    end
    if (case_frames != case_shots / case_n) begin
      stop_bench($sformatf("case %s: %0d frames in meta.hex, but %0d shots of %0d", name, case_frames, case_shots, case_n));
    end
    $readmemh({folder, "/config.hex"}, case_config);
    $readmemh({folder, "/shots.hex"}, shot_memory);
    $readmemh({folder, "/expected.hex"}, case_expected);

    unwrapped = 0;
    case_channel3 = 1'b0;
    for (int i = 0; i < case_records; i++) begin
      if (i > 0) begin
        step = int'(8'(case_expected[i][63:56] - case_expected[i-1][63:56]));
        unwrapped += step;
      end else begin
        unwrapped = int'(case_expected[0][63:56]);
      end
      record_frame[i] = unwrapped;
      if (case_expected[i][50:49] == 2'd3) begin
        case_channel3 = 1'b1;
      end
    end
    case_name = name;
    $display("case %s: %0d writes, %0d patterns, %0d shots, N %0d, %0d frames, %0d records, TAPS %0d",
             name, case_writes, case_patterns, case_shots, case_n, case_frames, case_records, case_taps);
  endtask

  // adc drive

  typedef struct {
    int  pattern;
    int  length;
    int  gap;
    int  width;
    int  late_bin;
    real sample_after;
  } shot_t;

  shot_t shot_queue [$];
  shot_t shot_now;
  int    shot_state = 0;
  int    shot_bin = 0;
  int    shot_gap = 0;
  int    driven_bin = -1;
  int    strobe_left = 0;
  int    shots_started = 0;
  int    idle_style = 0;

  function automatic shot_t make_shot(input int pattern, input int gap, input int width, input int late_bin,
                                      input real sample_after);
    shot_t shot;
    shot.pattern = pattern;
    shot.length = (pattern == PATTERN_IDLE) ? 1 : BINS;
    shot.gap = gap;
    shot.width = width;
    shot.late_bin = late_bin;
    shot.sample_after = sample_after;
    return shot;
  endfunction

  function automatic logic [31:0] idle_word();
    logic [31:0] word;
    word = $urandom;
    if (idle_style == 1) begin
      word = (word & 32'h03030303) | 32'h0C0C0C0C;
    end
    return word;
  endfunction

  // the same echo on every channel, centred on bin 300
  function automatic logic [7:0] echo_code(input int bin);
    real distance;
    distance = real'(bin - 300) / 8.0;
    return 8'($rtoi(10.5 + 200.0 * $exp(-0.5 * distance * distance)));
  endfunction

  function automatic logic [31:0] bin_word(input int pattern, input int bin);
    if (pattern >= 0) begin
      return shot_memory[pattern * BINS + bin];
    end
    if (pattern == PATTERN_ZERO) begin
      return 32'd0;
    end
    if (pattern == PATTERN_ECHO) begin
      return {4{echo_code(bin)}};
    end
    return idle_word();
  endfunction

  task automatic adc_drive();
    logic [31:0] word;
    logic        strobe;
    if (shot_state == 0 && shot_queue.size() > 0) begin
      shot_now = shot_queue.pop_front();
      shot_gap = shot_now.gap;
      shot_state = 1;
    end
    if (shot_state == 1) begin
      if (shot_gap > 0) begin
        shot_gap--;
      end else if (adc_next_rise > shot_now.sample_after) begin
        shot_state = 2;
        shot_bin = 0;
        shots_started++;
        strobe_left = shot_now.width;
      end
    end

    strobe = 1'b0;
    if (strobe_left > 0) begin
      strobe = 1'b1;
      strobe_left--;
    end
    driven_bin = -1;
    if (shot_state == 2) begin
      word = bin_word(shot_now.pattern, shot_bin);
      if (shot_bin == shot_now.late_bin) begin
        strobe = 1'b1;
      end
      driven_bin = shot_bin;
      shot_bin++;
      if (shot_bin == shot_now.length) begin
        shot_state = 0;
      end
    end else begin
      word = idle_word();
    end
    adc_shot = strobe;
    {adc_ch3, adc_ch2, adc_ch1, adc_ch0} = word;
  endtask

  always @(posedge adc_clk) begin
    #(2.0);
    adc_drive();
  end

  task automatic adc_abort();
    shot_queue.delete();
    shot_state = 0;
    strobe_left = 0;
    driven_bin = -1;
  endtask

  function automatic bit adc_idle();
    return shot_state == 0 && shot_queue.size() == 0;
  endfunction

  task automatic wait_shots_done();
    while (!adc_idle()) begin
      #(100.0);
    end
  endtask

  task automatic wait_bin(input int bin);
    while (driven_bin != bin) begin
      @(posedge adc_clk);
    end
  endtask

  function automatic int case_pattern(input int shot);
    return (shot % case_shots) % case_patterns;
  endfunction

  task automatic queue_case_shots(input int first, input int count, input int gap, input int width);
    for (int i = first; i < first + count; i++) begin
      shot_queue.push_back(make_shot(case_pattern(i), gap, width, -1, 0.0));
    end
  endtask

  task automatic queue_zero_shots(input int count);
    for (int i = 0; i < count; i++) begin
      shot_queue.push_back(make_shot(PATTERN_ZERO, 0, 1, -1, 0.0));
    end
  endtask

  // report receiver

  int          ready_mode = READY_HIGH;
  int          stall_record = 0;
  int          stall_byte = 3;
  bit          stalled = 1'b0;
  int          byte_index = 0;
  logic [63:0] record_bytes = 64'd0;
  bit          stall_pending = 1'b0;
  logic [7:0]  stall_data = 8'd0;
  int          records_received = 0;
  int          record_errors = 0;
  int          record_mode = KEEP_CHECK;
  logic [63:0] expect_queue [$];
  logic [63:0] optional_queue [$];
  logic [63:0] collected [$];
  int          frame_shift = 0;
  bit          frame_learn = 1'b0;
  real         rpt_rise_time = -1.0;

  task automatic record_fault(input string text);
    record_errors++;
    errors++;
    if (record_errors <= 12) begin
      $display("record FAIL %s at %0.1f us", text, $realtime / 1000.0);
    end
  endtask

  task automatic take_record(input logic [63:0] record);
    logic [63:0] wanted;
    logic [7:0]  frame;
    records_received++;
    if (record_mode == KEEP_IGNORE) begin
      return;
    end
    if (record_mode == KEEP_COLLECT) begin
      collected.push_back(record);
      return;
    end
    if (expect_queue.size() > 0) begin
      wanted = expect_queue.pop_front();
    end else if (optional_queue.size() > 0) begin
      wanted = optional_queue.pop_front();
    end else begin
      record_fault($sformatf("unexpected record %016h", record));
      return;
    end
    if (frame_learn) begin
      frame_shift = int'(8'(record[63:56] - wanted[63:56]));
      frame_learn = 1'b0;
      $display("note: frame numbers go on at %0d", record[63:56]);
    end
    frame = wanted[63:56] + 8'(frame_shift);
    if (record !== {frame, wanted[55:0]}) begin
      record_fault($sformatf("record %016h where %016h was due", record, {frame, wanted[55:0]}));
    end
  endtask

  function automatic logic next_ready();
    case (ready_mode)
      READY_LOW: return 1'b0;
      READY_TOGGLE: return !rpt_ready;
      READY_RANDOM: return $urandom_range(0, 99) < 50;
      READY_STALL: begin
        if (records_received == stall_record && byte_index == stall_byte) begin
          stalled = 1'b1;
          ready_mode = READY_LOW;
          return 1'b0;
        end
        return 1'b1;
      end
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge rpt_clk) begin
    logic       valid_now;
    logic [7:0] data_now;
    bit         moved;
    valid_now = rpt_valid;
    data_now = rpt_data;
    rpt_rise_time = $realtime;
    if (!rst_n || !monitors_on) begin
      byte_index = 0;
      stall_pending = 1'b0;
    end else begin
      if (valid_now !== 1'b0 && valid_now !== 1'b1) begin
        pin_fault("rpt_valid unknown");
      end
      if (stall_pending && (valid_now !== 1'b1 || data_now !== stall_data)) begin
        pin_fault($sformatf("offered byte %02h withdrawn before it moved", stall_data));
      end
      if (byte_index != 0 && valid_now !== 1'b1) begin
        pin_fault($sformatf("rpt_valid low after byte %0d of a record", byte_index - 1));
      end
      moved = (valid_now === 1'b1) && (rpt_ready === 1'b1);
      if (moved) begin
        record_bytes[byte_index*8 +: 8] = data_now;
        byte_index++;
        if (byte_index == 8) begin
          byte_index = 0;
          take_record(record_bytes);
        end
      end
      stall_pending = (valid_now === 1'b1) && (rpt_ready !== 1'b1);
      stall_data = data_now;
    end
    #(2.0);
    rpt_ready = next_ready();
  end

  always @(rpt_valid or rpt_data) begin
    if (monitors_on && rst_n && $realtime != rpt_rise_time) begin
      pin_fault("rpt_data or rpt_valid changed away from a rising edge of rpt_clk");
    end
  end

  always @(adc_clk) begin
    #(0.5);
    if (monitors_on && rpt_clk !== adc_clk) begin
      pin_fault("rpt_clk does not follow adc_clk");
    end
  end

  task automatic expect_frames(input int first, input int count, input int shift);
    for (int i = 0; i < case_records; i++) begin
      if (record_frame[i] >= first && record_frame[i] < first + count) begin
        expect_queue.push_back({case_expected[i][63:56] + 8'(shift), case_expected[i][55:0]});
      end
    end
  endtask

  function automatic int frame_record_count(input int frame);
    int count;
    count = 0;
    for (int i = 0; i < case_records; i++) begin
      if (record_frame[i] == frame) begin
        count++;
      end
    end
    return count;
  endfunction

  // rpt_ready falls once that many bytes of the record have moved, with the next one offered
  task automatic stall_at(input int record, input int bytes = 3);
    stall_record = record;
    stall_byte = bytes;
    stalled = 1'b0;
    ready_mode = READY_STALL;
  endtask

  task automatic wait_records(input real limit_us);
    real start;
    start = $realtime;
    while (expect_queue.size() > 0 && $realtime - start < limit_us * 1000.0) begin
      #(100.0);
    end
  endtask

  // ring

  logic [42:0] ring_queue [$];
  int          ring_queue_id [$];
  logic [42:0] ring_shift = 43'd0;
  int          ring_shift_id = -1;
  int          ring_shift_left = 0;
  int          ring_shift_index = 0;
  int          ring_tag_sent = -1;
  int          ring_tag_due = -1;
  logic [42:0] ring_sent [0:RING_SLOTS-1];
  logic [42:0] ring_got [0:RING_SLOTS-1];
  int          ring_answer [0:RING_SLOTS-1];
  bit          ring_right [0:RING_SLOTS-1];
  int          ring_done [0:RING_SLOTS-1];
  real         ring_start [0:RING_SLOTS-1];
  int          ring_next = 0;
  int          ring_quiet = 0;
  int          ring_faults = 0;
  real         ring_rise_time = -1.0;
  logic [15:0] shadow [0:255];

  initial begin
    for (int i = 0; i < RING_SLOTS; i++) begin
      ring_done[i] = -1;
      ring_start[i] = 0.0;
    end
  end

  function automatic string frame_text(input logic [42:0] frame);
    return $sformatf("hop %0d %s %02h data %04h gaps %02h/%02h ack %0d", frame[4:1], frame[5] ? "write" : "read",
                     frame[13:6], frame[35:20], frame[19:14], frame[41:36], frame[42]);
  endfunction

  function automatic bit writable(input logic [7:0] address);
    return address == CONTROL || address == SHOTS || address == WINDOW || address == THRESHOLD
           || (address >= TAP && int'(address) < int'(TAP) + taps) || (address >= WALK && address < WALK + 8'd64);
  endfunction

  function automatic logic [15:0] written_value(input logic [7:0] address, input logic [15:0] data);
    if (address == CONTROL) begin
      return data & 16'h0003;
    end
    if (address == SHOTS) begin
      return (data[7:0] < 8'd3) ? 16'h0003 : {8'h00, data[7:0]};
    end
    if (address == WINDOW) begin
      return data & 16'h0003;
    end
    if (address == THRESHOLD) begin
      return data & 16'h00FF;
    end
    if (writable(address)) begin
      return {{8{data[7]}}, data[7:0]};
    end
    return shadow[address];
  endfunction

  // An aligned die decrements the hop count of every frame, and its target
  // sets the acknowledge and, for a read, puts the register in the data field.
  function automatic bit answer_right(input logic [42:0] sent, input logic [42:0] got, input int answer);
    logic [42:0] want;
    logic [42:0] mask;
    want = sent;
    mask = {43{1'b1}};
    if (answer == ANSWER_ANY) begin
      return 1'b1;
    end
    if (answer != ANSWER_NONE) begin
      want[4:1] = sent[4:1] - 4'd1;
      if (sent[4:1] == 4'd0) begin
        want[42] = answer == ANSWER_ACK;
        if (answer == ANSWER_ACK && !sent[5]) begin
          mask[35:20] = 16'd0;
        end
      end
    end
    return (got & mask) === (want & mask);
  endfunction

  always @(posedge ring_clk) begin
    logic sample;
    int   tag;
    int   slot;
    sample = ring_out;
    ring_rise_time = $realtime;
    tag = ring_tag_due;
    if (!rst_n) begin
      ring_quiet = 3;
    end else if (ring_quiet > 0) begin
      ring_quiet--;
    end
    if (tag >= 0) begin
      slot = (tag >> 6) % RING_SLOTS;
      ring_got[slot][tag & 63] = sample;
      if ((tag & 63) == 42) begin
        ring_right[slot] = answer_right(ring_sent[slot], ring_got[slot], ring_answer[slot]);
        if (!ring_right[slot]) begin
          errors++;
          ring_faults++;
          $display("ring FAIL sent %s, returned %s", frame_text(ring_sent[slot]), frame_text(ring_got[slot]));
        end
        if (ring_answer[slot] != ANSWER_NONE && ring_sent[slot][4:1] == 4'd0 && ring_sent[slot][5] && sample === 1'b1) begin
          shadow[ring_sent[slot][13:6]] = written_value(ring_sent[slot][13:6], ring_sent[slot][35:20]);
        end
        ring_done[slot] = tag >> 6;
      end
    end else if (monitors_on && ring_quiet == 0 && sample !== 1'b0) begin
      ring_faults++;
      pin_fault("ring_out not zero between frames");
    end
    ring_tag_due = ring_tag_sent;
    #(10.0);
    if (ring_shift_left == 0 && ring_queue.size() > 0) begin
      ring_shift = ring_queue.pop_front();
      ring_shift_id = ring_queue_id.pop_front();
      ring_shift_left = (ring_shift_id >= 0) ? 43 : int'(ring_shift);
      ring_shift_index = 0;
    end
    if (ring_shift_left > 0 && ring_shift_id >= 0) begin
      ring_in = ring_shift[ring_shift_index];
      ring_tag_sent = ring_shift_id * 64 + ring_shift_index;
      if (ring_shift_index == 0) begin
        ring_start[ring_shift_id % RING_SLOTS] = $realtime;
      end
    end else begin
      ring_in = 1'b0;
      ring_tag_sent = -1;
    end
    if (ring_shift_left > 0) begin
      ring_shift_left--;
      ring_shift_index++;
    end
  end

  always @(ring_out) begin
    if (monitors_on && rst_n && $realtime != ring_rise_time) begin
      pin_fault("ring_out changed away from a rising edge of ring_clk");
    end
  end

  function automatic logic [42:0] ring_frame(input logic [3:0] hop, input logic write, input logic [7:0] address,
                                             input logic [15:0] data);
    logic [42:0] frame;
    frame = 43'd0;
    frame[0] = 1'b1;
    frame[4:1] = hop;
    frame[5] = write;
    frame[13:6] = address;
    frame[35:20] = data;
    return frame;
  endfunction

  task automatic ring_push(input logic [42:0] frame, input int answer, output int id);
    id = ring_next;
    ring_next++;
    ring_sent[id % RING_SLOTS] = frame;
    ring_answer[id % RING_SLOTS] = answer;
    ring_done[id % RING_SLOTS] = -1;
    ring_start[id % RING_SLOTS] = 0.0;
    ring_queue.push_back(frame);
    ring_queue_id.push_back(id);
  endtask

  task automatic ring_idle(input int count);
    ring_queue.push_back(43'(count));
    ring_queue_id.push_back(-1);
  endtask

  task automatic ring_collect(input int id, output logic [42:0] frame);
    while (ring_done[id % RING_SLOTS] != id) begin
      @(posedge ring_clk);
    end
    frame = ring_got[id % RING_SLOTS];
  endtask

  // die sampling time of a frame bit
  task automatic ring_sample_time(input int id, input int bit_index, output real at);
    while (ring_start[id % RING_SLOTS] == 0.0) begin
      @(posedge ring_clk);
      #(11.0);
    end
    at = ring_start[id % RING_SLOTS] + bit_index * RING_PERIOD + (RING_PERIOD - 10.0);
  endtask

  task automatic shadow_reset();
    for (int a = 0; a < 256; a++) begin
      shadow[a] = 16'h0000;
    end
    shadow[SHOTS] = 16'h0003;
    shadow[THRESHOLD] = 16'h0030;
  endtask

  task automatic push_write(input logic [7:0] address, input logic [15:0] data, output int id);
    ring_push(ring_frame(4'd0, 1'b1, address, data), ANSWER_ACK, id);
  endtask

  task automatic push_read(input logic [7:0] address, output int id);
    ring_push(ring_frame(4'd0, 1'b0, address, 16'd0), ANSWER_ACK, id);
  endtask

  task automatic finish_write(input int id);
    logic [42:0] got;
    ring_collect(id, got);
  endtask

  task automatic finish_read(input int id, output int value);
    logic [42:0] got;
    ring_collect(id, got);
    value = int'(got[35:20]);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data, input bit expect_ack);
    int          id;
    logic [42:0] got;
    ring_push(ring_frame(4'd0, 1'b1, address, data), expect_ack ? ANSWER_ACK : ANSWER_NACK, id);
    ring_collect(id, got);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] data_out, input bit expect_ack);
    int          id;
    logic [42:0] got;
    ring_push(ring_frame(4'd0, 1'b0, address, 16'd0), expect_ack ? ANSWER_ACK : ANSWER_NACK, id);
    ring_collect(id, got);
    data_out = got[35:20];
  endtask

  task automatic read_value(input logic [7:0] address, output int value);
    int id;
    push_read(address, id);
    finish_read(id, value);
  endtask

  task automatic read_check(input logic [7:0] address, input logic [15:0] want, input string what);
    int value;
    read_value(address, value);
    check(value == int'(want), $sformatf("%s reads %04h (%04h)", what, value, want));
  endtask

  // Config writes go out back to back. A write that leaves a register as it
  // already is, is left out to keep the runs short.
  task automatic apply_config();
    int          ids [$];
    logic [7:0]  address;
    logic [15:0] data;
    int          id;
    int          skipped;
    int          faults_before;
    faults_before = ring_faults;
    skipped = 0;
    for (int i = 0; i < case_writes; i++) begin
      address = case_config[i][23:16];
      data = case_config[i][15:0];
      if (writable(address) && written_value(address, data) == shadow[address]) begin
        skipped++;
      end else begin
        push_write(address, data, id);
        ids.push_back(id);
      end
    end
    foreach (ids[j]) begin
      finish_write(ids[j]);
    end
    check(ring_faults == faults_before,
          $sformatf("config of %s, %0d writes acknowledged, %0d in place", case_name, ids.size(), skipped));
  endtask

  task automatic read_identity();
    int value;
    read_value(ID, value);
    taps = value & 255;
    shadow[ID] = 16'(value);
    check(value >> 8 == 8'hF5 && taps >= 1 && taps <= 64, $sformatf("ID reads %04h", value));
    if (case_name != "" && taps != case_taps) begin
      stop_bench($sformatf("die has TAPS %0d, case %s was made for %0d", taps, case_name, case_taps));
    end
  endtask

  task automatic set_control(input logic [15:0] value);
    int id;
    push_write(CONTROL, value, id);
    finish_write(id);
  endtask

  // Write CONTROL so that the die takes it near bin 250 of the next record:
  // the frame starts at bin 390 and its data ends about 36 ring cycles later.
  // Returns when the die samples the last data bit.
  task automatic control_mid_record(input logic [15:0] value, output int id, output int landed);
    real at;
    wait_bin(390);
    push_write(CONTROL, value, id);
    ring_sample_time(id, 35, at);
    #(at - $realtime);
    landed = driven_bin;
  endtask

  // common steps

  task automatic power_up();
    rst_n = 1'b0;
    monitors_on = 1'b0;
    adc_abort();
    rpt_ready = 1'b0;
    #(400.0);
    @(posedge ring_clk);
    #(40.0);
    rst_n = 1'b1;
    monitors_on = 1'b1;
    shadow_reset();
    ring_idle(48);
    read_identity();
  endtask

  task automatic core_reset_pulse();
    set_control(16'h0001);
    set_control(16'h0000);
  endtask

  task automatic check_counters(input string label, input int frames, input int extra, input int late, input int dropped);
    int value;
    int cycles;
    read_value(FRAMES, value);
    check(value == (frames & 16'hFFFF), $sformatf("%s FRAMES %0d (%0d)", label, value, frames));
    read_value(EXTRA_PEAKS, value);
    check(value == extra, $sformatf("%s EXTRA_PEAKS %0d (%0d)", label, value, extra));
    read_value(LATE_STROBES, value);
    check(value == late, $sformatf("%s LATE_STROBES %0d (%0d)", label, value, late));
    read_value(DROPPED, value);
    check(value == dropped, $sformatf("%s DROPPED %0d (%0d)", label, value, dropped));
    read_value(FRAME_CYCLES, cycles);
    check(cycles <= FRAME_BUDGET && (frames == 0 || cycles > 0) && (frames == 0 || !case_channel3 || cycles > 3 * BINS),
          $sformatf("%s FRAME_CYCLES %0d within %0d", label, cycles, FRAME_BUDGET));
  endtask

  // A frame ends with the write of its last record, at most RECORD_DELAY
  // cycles after the filter output of that record's bin, or with the search of
  // channel 3 when it has no record. A plateau is confirmed only where its run
  // of equal bins ends, so a plateau record bounds the frame by channel 3 alone.
  task automatic check_frame_time(input string label);
    int          cycles;
    int          last;
    int          walk;
    int          position;
    int          low;
    int          high;
    int          frame_low;
    int          frame_high;
    logic [63:0] record;
    read_value(FRAME_CYCLES, cycles);
    low = 0;
    high = 0;
    for (int f = 0; f < case_frames; f++) begin
      last = -1;
      for (int i = 0; i < case_records; i++) begin
        if (record_frame[i] == f) begin
          last = i;
        end
      end
      frame_low = 4 * BINS;
      frame_high = 4 * BINS + RECORD_DELAY;
      if (last >= 0) begin
        record = case_expected[last];
        walk = int'($signed(shadow[WALK + 8'(record[45:40])][7:0]));
        position = int'($signed(record[15:0])) + 32 * (taps - 1) - walk;
        frame_low = BINS * int'(record[50:49]) + (position + 31) / 64;
        if (!record[51]) begin
          frame_high = BINS * int'(record[50:49]) + (position + 31) / 64 + RECORD_DELAY;
        end
      end
      low = (frame_low > low) ? frame_low : low;
      high = (frame_high > high) ? frame_high : high;
    end
    check(cycles >= low && cycles <= high, $sformatf("%s FRAME_CYCLES %0d within %0d to %0d", label, cycles, low, high));
  endtask

  task automatic settle_records(input string label, input int errors_before, input int due);
    real shots_end;
    wait_shots_done();
    shots_end = $realtime;
    wait_records(60.0);
    while ($realtime - shots_end < 24000.0) begin
      #(500.0);
    end
    check(expect_queue.size() == 0 && record_errors == errors_before,
          $sformatf("%s, %0d records of %0d in order, %0d wrong or extra", label,
                    due - expect_queue.size() - (record_errors - errors_before), due, record_errors - errors_before));
    expect_queue.delete();
  endtask

  task automatic play_case(input string label, input int gap, input int width, input int shift);
    int errors_before;
    int due;
    errors_before = record_errors;
    due = expect_queue.size();
    expect_frames(0, case_frames, shift);
    due = expect_queue.size() - due;
    queue_case_shots(0, case_shots, gap, width);
    settle_records(label, errors_before, due);
  endtask

  task automatic run_case(input string name, input bit first);
    load_case(name);
    if (first) begin
      power_up();
    end else begin
      read_identity();
      set_control(16'h0001);
    end
    apply_config();
    if (!first) begin
      set_control(16'h0000);
    end
    play_case(name, 0, 1 + $urandom_range(0, 3), 0);
    check_counters(name, case_frames, case_extra, 0, 0);
    check_frame_time(name);
  endtask

  // tests

  task automatic test_virus();
    int  cycles;
    real from_time;
    load_case("virus");
    power_up();
    apply_config();
    expect_frames(0, case_frames, 0);
    queue_case_shots(0, case_shots, 0, 1);
    wait (shots_started > case_n);
    from_time = $realtime;
    wait_shots_done();
    $display("FIGURE virus_from_ns %0d", $rtoi(from_time));
    $display("FIGURE virus_to_ns %0d", $rtoi($realtime));
    settle_records("virus", 0, case_records);
    check_counters("virus", case_frames, case_extra, 0, 0);
    check_frame_time("virus");
    read_value(FRAME_CYCLES, cycles);
    $display("FIGURE frame_cycles %0d", cycles);
    check(cycles <= FRAME_BUDGET, $sformatf("worst frame %0d cycles within %0d", cycles, FRAME_BUDGET));
  endtask

  // The filter copies the taps when a frame starts, so taps written while a
  // frame is filtered, and put back before the next one, change no record.
  task automatic retune_while_filtering();
    int          ids [4];
    int          faults_before;
    logic [7:0]  last;
    logic [15:0] first_value;
    logic [15:0] last_value;
    wait (shots_started > case_n);
    #(1000.0);
    faults_before = ring_faults;
    last = TAP + 8'(taps - 1);
    first_value = shadow[TAP];
    last_value = shadow[last];
    push_write(TAP, ~first_value, ids[0]);
    push_write(last, ~last_value, ids[1]);
    push_write(TAP, first_value, ids[2]);
    push_write(last, last_value, ids[3]);
    foreach (ids[i]) begin
      finish_write(ids[i]);
    end
    check(ring_faults == faults_before && shadow[TAP] == first_value,
          "taps rewritten during the filtering of the first frame");
  endtask

  task automatic test_idle();
    real from_time;
    load_case("basic");
    power_up();
    apply_config();
    idle_style = 1;
    #(5000.0);
    from_time = $realtime;
    #(40000.0);
    $display("FIGURE idle_from_ns %0d", $rtoi(from_time));
    $display("FIGURE idle_to_ns %0d", $rtoi($realtime));
    play_case("first shots after idle", 0, 1, 0);
    check_counters("after idle", case_frames, case_extra, 0, 0);
  endtask

  task automatic test_peaks();
    run_case("peaks", 1'b1);
    run_case("window", 1'b0);
    run_case("extreme", 1'b0);
  endtask

  task automatic test_backpressure();
    int late;
    int dropped;
    int kept;
    int errors_before;
    int rounds;
    int value;
    load_case("virus");
    power_up();
    apply_config();
    if (case_shots % case_n != 0) begin
      stop_bench("virus case does not end on a frame");
    end

    // fill the report FIFO with the receiver stalled
    rounds = (FIFO_DEPTH + 64) / case_records + 1;
    ready_mode = READY_LOW;
    late = 0;
    for (int r = 0; r < rounds; r++) begin
      for (int i = 0; i < case_shots; i++) begin
        shot_queue.push_back(make_shot(case_pattern(i), 0, 1, (i % 5 == 2) ? 200 + i : -1, 0.0));
        late += (i % 5 == 2) ? 1 : 0;
      end
    end
    wait_shots_done();
    #(24000.0);
    check(records_received == 0, $sformatf("no byte moves while rpt_ready is low (%0d records)", records_received));
    // besides the 256 records of the report FIFO, the transmitter holds the
    // record offered on the bus and one prefetched record
    read_value(DROPPED, dropped);
    kept = rounds * case_records - dropped;
    check(kept == FIFO_DEPTH + 2,
          $sformatf("DROPPED %0d of %0d records, %0d kept", dropped, rounds * case_records, kept));

    errors_before = record_errors;
    for (int r = 0; r < rounds && expect_queue.size() < kept; r++) begin
      expect_frames(0, case_frames, r * case_frames);
    end
    while (expect_queue.size() > kept) begin
      void'(expect_queue.pop_back());
    end
    ready_mode = READY_HIGH;
    wait_records(60.0);
    #(5000.0);
    check(expect_queue.size() == 0 && record_errors == errors_before,
          $sformatf("first %0d records arrive whole and in order after the stall", kept));
    expect_queue.delete();
    read_value(DROPPED, value);
    check(value == dropped, $sformatf("DROPPED %0d unchanged after the drain", value));
    check_counters("stalled", rounds * case_frames, rounds * case_extra, late, dropped);

    // one byte every other cycle
    ready_mode = READY_TOGGLE;
    play_case("rpt_ready toggling", 0, 1, rounds * case_frames);

    // random stalls, report FIFO empty between frames
    ready_mode = READY_RANDOM;
    play_case("rpt_ready random", 0, 2, (rounds + 1) * case_frames);
    ready_mode = READY_HIGH;
    check_counters("backpressure", (rounds + 2) * case_frames, (rounds + 2) * case_extra, late, dropped);

    // each soft reset clears its own counters only
    set_control(16'h0002);
    set_control(16'h0000);
    check_counters("after an ADC reset", (rounds + 2) * case_frames, (rounds + 2) * case_extra, 0, dropped);
    set_control(16'h0001);
    set_control(16'h0000);
    read_check(FRAME_CYCLES, 16'h0000, "FRAME_CYCLES after a core reset");
    check_counters("after a core reset", 0, 0, 0, 0);

    // stall with byte 6 or 7 of the first record offered, then the FIFO filled
    stalled_fill_trial(6);
    stalled_fill_trial(7);
  endtask

  // The receiver takes the first bytes of the first record of a frame and
  // stalls with byte 6 or 7 offered. The transmitter still holds that record
  // and one prefetched, so that with nine more frames 258 records wait and
  // DROPPED counts the rest.
  task automatic stalled_fill_trial(input int bytes);
    int frames;
    int produced;
    int dropped;
    int first;
    int errors_before;
    frames = 10;
    if (case_extra != 0 || frame_record_count(0) < 8) begin
      stop_bench("the stalled fill trial needs a case without extra peaks and eight records in its first frame");
    end
    produced = 0;
    for (int f = 0; f < frames; f++) begin
      produced += frame_record_count(f % case_frames);
    end
    core_reset_pulse();
    errors_before = record_errors;
    ready_mode = READY_LOW;
    queue_case_shots(0, case_n, 0, 1);
    wait_shots_done();
    #(24000.0);
    first = records_received;
    stall_at(first, bytes);
    wait (stalled);
    check(rpt_valid === 1'b1 && byte_index == bytes,
          $sformatf("first of %0d records stalled on the bus with byte %0d offered", frame_record_count(0), bytes));
    queue_case_shots(case_n, (frames - 1) * case_n, 0, 1);
    wait_shots_done();
    #(24000.0);
    read_value(DROPPED, dropped);
    check(dropped == produced - FIFO_DEPTH - TX_HELD,
          $sformatf("stall at byte %0d: DROPPED %0d of %0d records (%0d)", bytes, dropped, produced,
                    produced - FIFO_DEPTH - TX_HELD));

    for (int shift = 0; expect_queue.size() < FIFO_DEPTH + TX_HELD; shift += case_frames) begin
      expect_frames(0, case_frames, shift);
    end
    while (expect_queue.size() > FIFO_DEPTH + TX_HELD) begin
      void'(expect_queue.pop_back());
    end
    ready_mode = READY_HIGH;
    wait_records(60.0);
    #(5000.0);
    check(expect_queue.size() == 0 && record_errors == errors_before && records_received - first == FIFO_DEPTH + TX_HELD,
          $sformatf("stall at byte %0d: %0d records sent after it (%0d), whole and in order", bytes,
                    records_received - first, FIFO_DEPTH + TX_HELD));
    expect_queue.delete();
    check_counters($sformatf("stall at byte %0d", bytes), frames, 0, 0, produced - FIFO_DEPTH - TX_HELD);
  endtask

  // A trial puts bin 0 of a strobe on the k-th adc_clk edge after a reset ends
  // at the pins. A search trial strobes again 30 and 60 edges later, so that
  // LATE_STROBES tells whether the first strobe opened a record.
  task automatic queue_probe(input real after, input bit full, input int shots);
    if (full) begin
      shot_queue.push_back(make_shot(0, 0, 1, 30, after));
      queue_case_shots(1, shots - 1, 0, 1);
    end else begin
      shot_queue.push_back(make_shot(PATTERN_IDLE, 0, 1, -1, after));
      shot_queue.push_back(make_shot(PATTERN_IDLE, 29, 1, -1, 0.0));
      shot_queue.push_back(make_shot(PATTERN_IDLE, 29, 1, -1, 0.0));
    end
  endtask

  task automatic report_trial(input string what, input int k, input int late, output bit accepted);
    check(late == 1 || late == 2, $sformatf("LATE_STROBES %0d after three strobes", late));
    accepted = late == 2;
    $display("trial %s, strobe on edge %0d: %s", what, k, accepted ? "record opened" : "ignored");
    wait_shots_done();
  endtask

  // rst_n released between ring edges
  task automatic pin_trial(input int k, input bit full, output bit accepted);
    int  id;
    int  late;
    real release_at;
    rst_n = 1'b0;
    adc_abort();
    realign_clocks();
    repeat (3) @(posedge ring_clk);
    #(20.0);
    release_at = $realtime + 20.0 + RING_PERIOD;
    ring_idle(48);
    queue_probe(release_at + (k - 1) * 10.0, full, 1);
    @(posedge ring_clk);
    #(40.0);
    rst_n = 1'b1;
    shadow_reset();
    accepted = 1'b0;
    if (!full) begin
      push_read(LATE_STROBES, id);
      finish_read(id, late);
      report_trial("rst_n", k, late, accepted);
    end
  endtask

  // A soft reset ends at the pins when the die samples the last data bit of
  // the write that clears it.
  task automatic adc_trial(input int k, input bit full, output bit accepted);
    int  set_id;
    int  clear_id;
    int  id;
    int  late;
    real release_at;
    core_reset_pulse();
    #(2000.0);
    realign_clocks();
    push_write(CONTROL, 16'h0002, set_id);
    push_write(CONTROL, 16'h0000, clear_id);
    push_read(LATE_STROBES, id);
    ring_sample_time(clear_id, 35, release_at);
    queue_probe(release_at + (k - 1) * 10.0, full, case_shots);
    finish_write(clear_id);
    finish_read(id, late);
    accepted = 1'b0;
    if (full) begin
      check(late == 1, $sformatf("LATE_STROBES %0d in the first access after the ADC reset", late));
    end else begin
      report_trial("ADC reset", k, late, accepted);
    end
  endtask

  // The first frame after the core reset is taken whole or not at all.
  task automatic core_trial(input int k, output bit accepted);
    int  set_id;
    int  clear_id;
    int  id;
    int  frames;
    int  index;
    real release_at;
    realign_clocks();
    push_write(CONTROL, 16'h0001, set_id);
    push_write(CONTROL, 16'h0000, clear_id);
    push_read(FRAMES, id);
    ring_sample_time(clear_id, 35, release_at);
    queue_probe(release_at + (k - 1) * 10.0, 1'b1, case_n);
    finish_write(clear_id);
    finish_read(id, frames);
    check(frames == 0, $sformatf("FRAMES %0d in the first access after the core reset", frames));
    record_mode = KEEP_COLLECT;
    collected.delete();
    wait_shots_done();
    #(24000.0);
    record_mode = KEEP_CHECK;
    accepted = collected.size() > 0;
    index = 0;
    if (accepted) begin
      for (int i = 0; i < case_records; i++) begin
        if (record_frame[i] == 0) begin
          if (index < collected.size() && collected[index] !== case_expected[i]) begin
            record_fault($sformatf("record %016h where %016h was due", collected[index], case_expected[i]));
          end
          index++;
        end
      end
      if (index != collected.size()) begin
        record_fault($sformatf("%0d records of the first frame after the reset, %0d due", collected.size(), index));
      end
    end
    $display("trial core reset, strobe on edge %0d: %s", k, accepted ? "frame taken" : "no frame");
  endtask

  // A strobe on the last edge that the sample FIFO reset refuses, and the first
  // shot of the case 30 edges later, which every channel must take.
  task automatic refused_trial(input int k);
    int  set_id;
    int  clear_id;
    int  id;
    int  frames;
    int  errors_before;
    real release_at;
    errors_before = record_errors;
    realign_clocks();
    push_write(CONTROL, 16'h0001, set_id);
    push_write(CONTROL, 16'h0000, clear_id);
    push_read(FRAMES, id);
    ring_sample_time(clear_id, 35, release_at);
    shot_queue.push_back(make_shot(PATTERN_IDLE, 0, 1, -1, release_at + (k - 1) * 10.0));
    shot_queue.push_back(make_shot(case_pattern(0), 29, 1, -1, 0.0));
    queue_case_shots(1, case_shots - 1, 0, 1);
    finish_write(clear_id);
    finish_read(id, frames);
    check(frames == 0, $sformatf("FRAMES %0d in the first access after the core reset", frames));
    expect_frames(0, case_frames, 0);
    settle_records($sformatf("frames after a strobe refused on edge %0d", k), errors_before, case_records);
    read_value(FRAMES, frames);
    check(frames == case_frames, $sformatf("FRAMES %0d after a strobe refused on edge %0d", frames, k));
  endtask

  task automatic run_trial(input int kind, input int k, output bit accepted);
    if (kind == RESET_PIN) begin
      pin_trial(k, 1'b0, accepted);
    end else if (kind == RESET_ADC) begin
      adc_trial(k, 1'b0, accepted);
    end else begin
      core_trial(k, accepted);
    end
  endtask

  task automatic first_edge(input int kind, input int limit, output int k_min);
    bit accepted;
    int low;
    int high;
    run_trial(kind, 1, accepted);
    if (accepted) begin
      k_min = 1;
      return;
    end
    run_trial(kind, limit, accepted);
    if (!accepted) begin
      check(1'b0, $sformatf("a strobe %0d edges after the reset ends opens a record", limit));
      k_min = limit;
      return;
    end
    low = 1;
    high = limit;
    while (high - low > 1) begin
      run_trial(kind, (low + high) / 2, accepted);
      if (accepted) begin
        high = (low + high) / 2;
      end else begin
        low = (low + high) / 2;
      end
    end
    k_min = high;
  endtask

  task automatic test_core_reset();
    int set_id;
    int clear_id;
    int ids [3];
    int value;
    int landed;
    int errors_before;
    int k_min;
    load_case("shots4");
    power_up();
    apply_config();
    if (case_n != 4) begin
      stop_bench("the reset trials need a case of four shots a frame");
    end

    // back-to-back traffic, reset set and cleared in mid-record
    errors_before = record_errors;
    expect_frames(0, 2, 0);
    queue_case_shots(0, 2 * case_n, 0, 1);
    queue_zero_shots(12);
    wait_records(80.0);
    check(expect_queue.size() == 0 && record_errors == errors_before, "records of two frames before the reset");
    control_mid_record(16'h0001, set_id, landed);
    check(landed > 150 && landed < 350, $sformatf("core reset set at bin %0d", landed));
    finish_write(set_id);
    control_mid_record(16'h0000, clear_id, landed);
    check(landed > 150 && landed < 350, $sformatf("core reset cleared at bin %0d", landed));
    shot_queue.delete();
    queue_case_shots(0, case_shots, 0, 1);
    push_read(FRAMES, ids[0]);
    push_read(DROPPED, ids[1]);
    push_read(EXTRA_PEAKS, ids[2]);
    finish_write(clear_id);
    finish_read(ids[0], value);
    check(value == 0, $sformatf("FRAMES %0d in the first access after the reset", value));
    finish_read(ids[1], value);
    check(value == 0, $sformatf("DROPPED %0d after the reset", value));
    finish_read(ids[2], value);
    check(value == 0, $sformatf("EXTRA_PEAKS %0d after the reset", value));
    expect_frames(0, case_frames, 0);
    settle_records("frames after the mid-record reset", errors_before, case_records);
    check_counters("after the mid-record reset", case_frames, case_extra, 0, 0);

    // spaced shots with the accumulation clock stopped between them
    queue_case_shots(0, 2, 300, 1);
    wait_shots_done();
    #(3000.0);
    core_reset_pulse();
    play_case("spaced frames after a reset between shots", 300, 600, 0);
    check_counters("spaced", case_frames, case_extra, 0, 0);

    // report FIFO empty with its pointers far from zero
    errors_before = record_errors;
    core_reset_pulse();
    #(10000.0);
    check(record_errors == errors_before, "no record after a reset of the empty report FIFO");

    // reset with a record stalled on the report bus
    errors_before = record_errors;
    expect_frames(0, 1, 0);
    stall_at(records_received + 4);
    queue_case_shots(0, case_n, 0, 1);
    queue_zero_shots(2);
    wait (stalled);
    wait_shots_done();
    #(24000.0);
    check(rpt_valid === 1'b1 && byte_index == 3, "record stalled on the bus after three bytes");
    value = expect_queue.size();
    while (expect_queue.size() > 1) begin
      optional_queue.push_front(expect_queue.pop_back());
    end
    while (optional_queue.size() > 1) begin
      void'(optional_queue.pop_back());
    end
    set_control(16'h0001);
    #(2000.0);
    set_control(16'h0000);
    ready_mode = READY_HIGH;
    #(5000.0);
    check(expect_queue.size() == 0 && record_errors == errors_before,
          $sformatf("record on the bus finished whole, %0d of the %0d behind it sent", 1 - optional_queue.size(), value - 1));
    optional_queue.delete();
    play_case("frames after the reset during a transfer", 0, 1, 0);

    // reset with byte 6 or 7 of a record offered
    core_reset_stalled(6);
    core_reset_stalled(7);
    play_case("frames after the resets with byte 6 or 7 offered", 0, 1, 0);

    // strobe in the first cycles after the reset
    core_reset_pulse();
    #(20000.0);
    first_edge(RESET_CORE, 128, k_min);
    $display("note: first strobe taken on adc_clk edge %0d after the core reset write", k_min);
    check(k_min < 128, $sformatf("a strobe on edge %0d after the core reset is taken whole", k_min));
    if (k_min > 1) begin
      refused_trial(k_min - 1);
    end
  endtask

  // A frame waits with rpt_ready low, the receiver takes the first bytes of
  // its first record and stalls with byte 6 or 7 offered, and the core reset
  // is set and cleared in consecutive ring frames. The record on the bus and
  // the one prefetched are sent whole, and none from the report FIFO.
  task automatic core_reset_stalled(input int bytes);
    int set_id;
    int clear_id;
    int first;
    int errors_before;
    core_reset_pulse();
    errors_before = record_errors;
    ready_mode = READY_LOW;
    queue_case_shots(0, case_n, 0, 1);
    wait_shots_done();
    #(24000.0);
    first = records_received;
    stall_at(first, bytes);
    wait (stalled);
    check(rpt_valid === 1'b1 && byte_index == bytes,
          $sformatf("first of %0d records stalled on the bus with byte %0d offered", frame_record_count(0), bytes));
    push_write(CONTROL, 16'h0001, set_id);
    push_write(CONTROL, 16'h0000, clear_id);
    finish_write(clear_id);
    expect_frames(0, 1, 0);
    while (expect_queue.size() > TX_HELD) begin
      void'(expect_queue.pop_back());
    end
    ready_mode = READY_HIGH;
    #(5000.0);
    check(expect_queue.size() == 0 && record_errors == errors_before && records_received - first == TX_HELD,
          $sformatf("core reset with byte %0d offered: %0d records sent whole (%0d)", bytes, records_received - first,
                    TX_HELD));
    expect_queue.delete();
  endtask

  // A frame waits with rpt_ready low. The receiver then takes the given number
  // of records and bytes and stalls with the next byte offered, and the ADC
  // reset is set and cleared in consecutive ring frames, one ring frame of set
  // time. The stall ends the given number of adc_clk cycles after the die takes
  // the last data bit of the clearing write (negative: before it). The
  // transmitter finishes the record on the bus and then takes the reset, so
  // that exactly the records up to that one come out and the report FIFO is
  // emptied, whether the stall ends while the bit is set or long after it is
  // cleared. A non-zero wait_half is core_clk's half period from the time the
  // frame's records wait in the report FIFO until the trial is judged.
  task automatic boundary_trial(input int moved, input int bytes, input int delay, input real wait_half,
                                output bit emptied);
    int          set_id;
    int          clear_id;
    int          due;
    real         landing;
    real         clear_at;
    logic [7:0]  frame;
    bit          whole;
    bit          stall_right;
    string       when;
    string       notes;
    real         run_half;
    realign_clocks();
    record_mode = KEEP_COLLECT;
    collected.delete();
    ready_mode = READY_LOW;
    queue_case_shots(0, case_n, 0, 1);
    wait_shots_done();
    #(25000.0);
    run_half = core_half;
    if (wait_half > 0.0) begin
      core_half = wait_half;
    end
    stall_at(records_received + moved, bytes);
    wait (stalled);
    stall_right = rpt_valid === 1'b1 && byte_index == bytes && collected.size() == moved;
    push_write(CONTROL, 16'h0002, set_id);
    push_write(CONTROL, 16'h0000, clear_id);
    ring_sample_time(set_id, 35, landing);
    landing += 43.0 * RING_PERIOD;
    #(landing + delay * 10.0 - $realtime);
    ready_mode = READY_HIGH;
    ring_sample_time(clear_id, 35, clear_at);
    finish_write(clear_id);
    #(10000.0);
    core_half = run_half;
    record_mode = KEEP_CHECK;
    due = frame_record_count(0);
    whole = 1'b1;
    frame = (collected.size() > 0) ? collected[0][63:56] : 8'd0;
    foreach (collected[i]) begin
      if (i >= due || collected[i] !== {frame, case_expected[i][55:0]}) begin
        whole = 1'b0;
      end
    end
    emptied = stall_right && clear_at > landing - 1.0 && clear_at < landing + 1.0 && whole && collected.size() == moved + 1;
    when = (delay < 0) ? $sformatf("%0d ns before", -delay * 10) : $sformatf("%0d ns after", delay * 10);
    notes = "";
    if (!stall_right) begin
      notes = ", the stall missed";
    end
    if (clear_at < landing - 1.0 || clear_at > landing + 1.0) begin
      notes = {notes, ", the writes not in consecutive ring frames"};
    end
    if (!whole) begin
      notes = {notes, ", some stale or repeated"};
    end
    check(emptied, $sformatf("ADC reset with byte %0d of record %0d offered, stall ended %s the clearing write: %0d of the frame's %0d records sent%s (%0d)",
                             bytes, moved, when, collected.size(), due, notes, moved + 1));
  endtask

  task automatic test_adc_reset();
    int set_id;
    int clear_id;
    int ids [3];
    int value;
    int landed;
    int frames_before;
    int errors_before;
    int k_min;
    int late;
    int set_time;
    int emptied;
    int delays [13] = '{-6, -5, -4, -3, -2, -1, 0, 1, 2, 5, 10, 50, 500};
    int releases [6] = '{10, 500, 50, 200, 20, 100};
    bit kept;
    bit accepted;
    load_case("shots4");
    power_up();
    apply_config();
    if (case_n != 4) begin
      stop_bench("the reset trials need a case of four shots a frame");
    end

    // reset in mid-record with a record stalled on the bus
    errors_before = record_errors;
    expect_frames(0, 2, 0);
    stall_at(frame_record_count(0) + 3);
    queue_case_shots(0, 2 * case_n, 0, 1);
    for (int i = 0; i < 16; i++) begin
      shot_queue.push_back(make_shot(PATTERN_ZERO, 0, 1, (i < 2) ? 100 : -1, 0.0));
    end
    wait (stalled);
    wait (shots_started >= 2 * case_n + 4);
    check(rpt_valid === 1'b1 && byte_index == 3, "record stalled on the bus after three bytes");
    read_value(LATE_STROBES, late);
    check(late == 2, $sformatf("LATE_STROBES %0d before the ADC reset", late));
    control_mid_record(16'h0002, set_id, landed);
    check(landed > 150 && landed < 350, $sformatf("ADC reset set at bin %0d", landed));
    finish_write(set_id);
    while (expect_queue.size() > 1) begin
      void'(expect_queue.pop_back());
    end
    #(2000.0);
    ready_mode = READY_HIGH;
    #(3000.0);
    check(expect_queue.size() == 0 && record_errors == errors_before,
          "record on the bus finished whole, the rest of the report FIFO dropped");
    control_mid_record(16'h0000, clear_id, landed);
    check(landed > 150 && landed < 350, $sformatf("ADC reset cleared at bin %0d", landed));
    shot_queue.delete();
    queue_case_shots(0, case_shots, 0, 1);
    push_read(LATE_STROBES, ids[0]);
    push_read(DROPPED, ids[1]);
    push_read(FRAMES, ids[2]);
    finish_write(clear_id);
    finish_read(ids[0], value);
    check(value == 0, $sformatf("LATE_STROBES %0d in the first access after the reset", value));
    finish_read(ids[1], value);
    check(value == 0, $sformatf("DROPPED %0d after the reset", value));
    finish_read(ids[2], frames_before);
    frame_learn = 1'b1;
    expect_frames(0, case_frames, 0);
    settle_records("frames after the ADC reset", errors_before, case_records);
    check(frame_shift == (frames_before & 255), $sformatf("frame numbers go on from FRAMES %0d", frames_before));
    frame_shift = 0;
    check_counters("after the ADC reset", frames_before + case_frames, case_extra, 0, 0);

    // strobe in the first cycles after the reset
    record_mode = KEEP_IGNORE;
    first_edge(RESET_ADC, 128, k_min);
    $display("note: first strobe taken on adc_clk edge %0d after the ADC reset write", k_min);
    core_reset_pulse();
    #(5000.0);
    record_mode = KEEP_CHECK;
    errors_before = record_errors;
    adc_trial(k_min, 1'b1, accepted);
    expect_frames(0, case_frames, 0);
    settle_records($sformatf("frames from a strobe on edge %0d after the ADC reset", k_min), errors_before, case_records);
    check_counters("after the strobe trial", case_frames, case_extra, 1, 0);

    // Reset cleared from 60 ns after the stall ends, while the last bytes of
    // the record move, to 5 us before it ends. The second pass runs core_clk
    // at 105 MHz, so that the write side of the report FIFO clears its pointer
    // only after the read side has left reset and sampled it. The third runs
    // it at 40 MHz from the time the records wait, so that the read side's
    // two-cycle reset has ended before the write side can have seen its
    // request: the read side must stay blocked until the write side answers.
    for (int pass = 0; pass < 3; pass++) begin
      core_half = ((pass == 1) ? SLOW_PERIOD : core_period) / 2.0;
      emptied = 0;
      foreach (delays[i]) begin
        boundary_trial(ON_BUS, 3, delays[i], (pass == 2) ? WAIT_PERIOD / 2.0 : 0.0, kept);
        emptied += kept;
      end
      check(emptied == $size(delays), $sformatf("report FIFO emptied by %0d of %0d ADC resets, core_clk %0.2f ns%s",
                                                emptied, $size(delays), (pass == 2) ? WAIT_PERIOD : 2.0 * core_half,
                                                (pass == 2) ? " while the records wait" : ""));
    end
    core_half = core_period / 2.0;

    // receiver stalled from the start of the frame, with no byte or bytes 0
    // to 4 of the first record moved, and the stall ended 10 to 500 cycles
    // after the clearing write
    for (int b = 0; b < 6; b++) begin
      boundary_trial(0, b, releases[b], 0.0, kept);
    end

    // stall ended 5 or 100 cycles after the die takes the setting write, the
    // bit still set, with byte 6 or 7 offered
    set_time = $rtoi(43.0 * RING_PERIOD / 10.0);
    for (int b = 6; b < 8; b++) begin
      boundary_trial(0, b, 5 - set_time, 0.0, kept);
      boundary_trial(0, b, 100 - set_time, 0.0, kept);
    end
    frame_learn = 1'b1;
    play_case("frames after the resets with a stalled record", 0, 1, 0);
    frame_shift = 0;
  endtask

  task automatic test_rst_n();
    int          ids [8];
    int          k_min;
    int          value;
    int          lost;
    int          errors_before;
    bit          accepted;
    logic [42:0] got;
    logic [42:0] sent;
    load_case("shots4");
    power_up();
    apply_config();
    if (case_n != 4) begin
      stop_bench("the reset trials need a case of four shots a frame");
    end

    // rst_n with shots running and a record stalled on the bus
    errors_before = record_errors;
    expect_frames(0, 2, 0);
    stall_at(frame_record_count(0) + 5);
    queue_case_shots(0, 2 * case_n, 0, 1);
    queue_zero_shots(8);
    wait (stalled);
    wait (shots_started >= 2 * case_n + 2);
    wait_bin(250);
    check(rpt_valid === 1'b1 && byte_index == 3, "record stalled on the bus when rst_n falls");
    rst_n = 1'b0;
    #(0.5);
    check(rpt_valid === 1'b0, "rpt_valid falls at once with rst_n");
    check(record_errors == errors_before && expect_queue.size() == frame_record_count(1) - 5,
          "records before rst_n arrived in order");
    expect_queue.delete();
    ready_mode = READY_HIGH;
    record_mode = KEEP_IGNORE;
    adc_abort();
    #(200.0);

    // first release: a frame passed on before alignment, a strobe on the first edge
    rst_n = 1'b0;
    realign_clocks();
    repeat (3) @(posedge ring_clk);
    #(20.0);
    ring_push(ring_frame(4'd1, 1'b1, THRESHOLD, 16'h5A5A), ANSWER_ANY, ids[0]);
    ring_push(ring_frame(4'd0, 1'b1, WINDOW, 16'h0002), ANSWER_NONE, ids[1]);
    ring_push(ring_frame(4'd1, 1'b1, SHOTS, 16'h0055), ANSWER_NONE, ids[6]);
    ring_idle(48);
    push_read(THRESHOLD, ids[2]);
    push_read(WINDOW, ids[3]);
    push_read(SHOTS, ids[4]);
    push_read(LATE_STROBES, ids[5]);
    queue_probe($realtime + 20.0 + RING_PERIOD, 1'b0, 0);
    @(posedge ring_clk);
    #(40.0);
    rst_n = 1'b1;
    shadow_reset();

    ring_collect(ids[0], got);
    sent = ring_sent[ids[0] % RING_SLOTS];
    lost = -1;
    for (int d = 3; d >= 0; d--) begin
      if (got === (sent & ({43{1'b1}} << d))) begin
        lost = d;
      end
    end
    // The ring is still held by its reset synchronizer on the first edges, so
    // up to three leading bits may be lost. The rest must pass unchanged.
    check(lost >= 0, $sformatf("hop-1 frame on the first edge after rst_n passed on, %0d leading bits lost", lost));
    ring_collect(ids[1], got);
    check(ring_right[ids[1] % RING_SLOTS], "hop-0 frame before alignment passed on unchanged, not decoded");
    ring_collect(ids[6], got);
    check(ring_right[ids[6] % RING_SLOTS], "hop-1 frame before alignment passed on unchanged");
    finish_read(ids[2], value);
    check(value == 16'h0030, $sformatf("THRESHOLD %04h after the frames before alignment", value));
    finish_read(ids[3], value);
    check(value == 16'h0000, $sformatf("WINDOW %04h after the frames before alignment", value));
    finish_read(ids[4], value);
    check(value == 16'h0003, $sformatf("SHOTS %04h after rst_n", value));
    finish_read(ids[5], value);
    check(value == 1 || value == 2, $sformatf("LATE_STROBES %0d after three strobes", value));
    accepted = value == 2;
    $display("trial rst_n, strobe on edge 1: %s", accepted ? "record opened" : "ignored");
    k_min = accepted ? 1 : 0;

    // second release: a write on the earliest bit that the idle rule allows
    rst_n = 1'b0;
    adc_abort();
    realign_clocks();
    repeat (3) @(posedge ring_clk);
    #(20.0);
    ring_idle(46);
    push_write(THRESHOLD, 16'h0077, ids[0]);
    push_read(THRESHOLD, ids[1]);
    @(posedge ring_clk);
    #(40.0);
    rst_n = 1'b1;
    shadow_reset();
    ring_collect(ids[0], got);
    check(ring_right[ids[0] % RING_SLOTS], "write on bit 47 after rst_n decoded and acknowledged");
    finish_read(ids[1], value);
    check(value == 16'h0077, $sformatf("THRESHOLD %04h after that write", value));

    // further releases until a strobe opens a record
    for (int k = 2; k <= 16 && k_min == 0; k++) begin
      pin_trial(k, 1'b0, accepted);
      if (accepted) begin
        k_min = k;
      end
    end
    check(k_min > 0, $sformatf("a strobe on edge %0d after rst_n opens a record", k_min));
    if (k_min == 0) begin
      return;
    end
    $display("note: first strobe taken on adc_clk edge %0d after rst_n", k_min);

    // full case from a strobe on that edge
    record_mode = KEEP_CHECK;
    errors_before = record_errors;
    pin_trial(k_min, 1'b1, accepted);
    read_identity();
    apply_config();
    expect_frames(0, case_frames, 0);
    queue_case_shots(1, case_shots - 1, 0, 1);
    settle_records($sformatf("frames from a strobe on edge %0d after rst_n", k_min), errors_before, case_records);
    check_counters("after rst_n", case_frames, case_extra, 1, 0);
  endtask

  task automatic test_ring();
    logic [7:0]  address;
    logic [15:0] value;
    logic [15:0] pattern;
    int          ids [$];
    int          id;
    int          result;
    bit          ok;
    bit          all_ok;
    logic [42:0] got;
    logic [7:0]  unmapped [$];
    logic [39:0] fields [$];
    int          passes;
    passes = 3;
    power_up();

    // reset values
    read_check(CONTROL, 16'h0000, "CONTROL");
    read_check(SHOTS, 16'h0003, "SHOTS");
    read_check(WINDOW, 16'h0000, "WINDOW");
    read_check(THRESHOLD, 16'h0030, "THRESHOLD");
    read_check(FRAME_CYCLES, 16'h0000, "FRAME_CYCLES");
    read_check(DROPPED, 16'h0000, "DROPPED");
    read_check(EXTRA_PEAKS, 16'h0000, "EXTRA_PEAKS");
    read_check(LATE_STROBES, 16'h0000, "LATE_STROBES");
    read_check(FRAMES, 16'h0000, "FRAMES");
    unmapped = '{8'h05, 8'h06, 8'h07, 8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h11, 8'h17, 8'h1F, 8'h3F, 8'h80, 8'h81, 8'h9C,
                 8'hA0, 8'hC4, 8'hFE, 8'hFF};
    if (taps < 32) begin
      unmapped.push_back(TAP + 8'(taps));
    end

    // every tap and walk entry, then back in two passes of opposite bits
    for (int pass = 0; pass < passes; pass++) begin
      ids.delete();
      for (int i = 0; i < taps + 64; i++) begin
        address = (i < taps) ? TAP + 8'(i) : WALK + 8'(i - taps);
        pattern = 16'((i * 37 + 5) * 16'h0101) ^ ((pass == 2) ? 16'hFFFF : 16'h0000);
        if (pass > 0) begin
          push_write(address, pattern, id);
          ids.push_back(id);
        end
      end
      foreach (ids[j]) begin
        finish_write(ids[j]);
      end
      ids.delete();
      for (int i = 0; i < taps + 64; i++) begin
        address = (i < taps) ? TAP + 8'(i) : WALK + 8'(i - taps);
        push_read(address, id);
        ids.push_back(id);
      end
      all_ok = 1'b1;
      foreach (ids[j]) begin
        finish_read(ids[j], result);
        address = ring_sent[ids[j] % RING_SLOTS][13:6];
        if (result != int'(shadow[address])) begin
          all_ok = 1'b0;
          if (errors < 20) begin
            $display("ring FAIL %02h reads %04h, %04h written", address, result, shadow[address]);
          end
        end
      end
      check(all_ok, $sformatf("%0d taps and 64 walk entries, pass %0d", taps, pass));
    end

    // fields, clamping and sign extension
    fields = '{{CONTROL, 16'hFFFC, 16'h0000}, {CONTROL, 16'h0003, 16'h0003}, {THRESHOLD, 16'h0044, 16'h0044},
               {CONTROL, 16'h0002, 16'h0002}, {CONTROL, 16'h0001, 16'h0001}, {CONTROL, 16'h0000, 16'h0000},
               {SHOTS, 16'h0000, 16'h0003}, {SHOTS, 16'h0001, 16'h0003}, {SHOTS, 16'h0002, 16'h0003},
               {SHOTS, 16'h0003, 16'h0003}, {SHOTS, 16'h0004, 16'h0004}, {SHOTS, 16'hFF02, 16'h0003},
               {SHOTS, 16'h12FF, 16'h00FF}, {SHOTS, 16'h0080, 16'h0080}, {WINDOW, 16'hFFFC, 16'h0000},
               {WINDOW, 16'hFFFD, 16'h0001}, {WINDOW, 16'hFFFE, 16'h0002}, {WINDOW, 16'hFFFF, 16'h0003},
               {THRESHOLD, 16'hA5C3, 16'h00C3}, {THRESHOLD, 16'h5A3C, 16'h003C}, {TAP, 16'h0080, 16'hFF80},
               {WALK + 8'd63, 16'h00FF, 16'hFFFF}, {WALK, 16'h8001, 16'h0001}, {ID, 16'h1234, shadow[ID]},
               {FRAME_CYCLES, 16'hFFFF, 16'h0000}, {DROPPED, 16'hFFFF, 16'h0000}, {EXTRA_PEAKS, 16'hFFFF, 16'h0000},
               {LATE_STROBES, 16'hFFFF, 16'h0000}, {FRAMES, 16'hFFFF, 16'h0000}};
    fields.push_back({TAP + 8'(taps - 1), 16'hFF7F, 16'h007F});
    foreach (fields[i]) begin
      ring_write(fields[i][39:32], fields[i][31:16], 1'b1);
      read_check(fields[i][39:32], fields[i][15:0], $sformatf("%02h after writing %04h", fields[i][39:32], fields[i][31:16]));
    end

    // read-only and unmapped addresses
    ids.delete();
    foreach (unmapped[i]) begin
      push_write(unmapped[i], 16'hFFFF, id);
      ids.push_back(id);
    end
    foreach (ids[j]) begin
      finish_write(ids[j]);
    end
    all_ok = 1'b1;
    foreach (unmapped[i]) begin
      ring_read(unmapped[i], value, 1'b1);
      if (value !== 16'h0000) begin
        all_ok = 1'b0;
        $display("ring FAIL unmapped %02h reads %04h", unmapped[i], value);
      end
    end
    check(all_ok, $sformatf("%0d unmapped addresses read zero after writes", unmapped.size()));
    all_ok = 1'b1;
    for (int i = 0; i < taps + 64; i += 7) begin
      address = (i < taps) ? TAP + 8'(i) : WALK + 8'(i - taps);
      ring_read(address, value, 1'b1);
      all_ok &= value === shadow[address];
    end
    read_check(SHOTS, shadow[SHOTS], "SHOTS after the unmapped writes");
    check(all_ok, "table entries unchanged by the unmapped writes");

    // frames for dies further down the ring
    for (int hop = 1; hop < 16; hop += 3) begin
      ring_push(ring_frame(4'(hop), 1'b1, THRESHOLD, 16'h0011), ANSWER_NACK, id);
      ring_collect(id, got);
      check(ring_right[id % RING_SLOTS], $sformatf("write with hop count %0d passed on with %0d", hop, got[4:1]));
      ring_push(ring_frame(4'(hop), 1'b0, ID, 16'hC3A5), ANSWER_NACK, id);
      ring_collect(id, got);
      check(ring_right[id % RING_SLOTS], $sformatf("read with hop count %0d passed on with its data", hop));
    end
    read_check(THRESHOLD, 16'h003C, "THRESHOLD after frames for other dies");
  endtask

  // core_clk runs below the sample rate over bins first to last of the second
  // shot of a frame, so that every sample FIFO fills and drops writes. The
  // channels carry the same samples and drop the same writes, so each must
  // report exactly the records of channel 0.
  task automatic overflow_trial(input real slow_period, input int first, input int last);
    int          start;
    int          count [4];
    int          base;
    bit          same;
    logic [63:0] record;
    logic [63:0] wanted;
    core_reset_pulse();
    record_mode = KEEP_COLLECT;
    collected.delete();
    start = shots_started;
    for (int i = 0; i < case_n; i++) begin
      shot_queue.push_back(make_shot(PATTERN_ECHO, 0, 1, -1, 0.0));
    end
    wait (shots_started == start + 2);
    wait_bin(first);
    core_half = slow_period / 2.0;
    wait_bin(last);
    core_half = core_period / 2.0;
    wait_shots_done();
    #(24000.0);
    record_mode = KEEP_CHECK;

    count = '{0, 0, 0, 0};
    same = 1'b1;
    foreach (collected[i]) begin
      record = collected[i];
      count[record[50:49]]++;
      if (i > 0 && record[50:49] < collected[i-1][50:49]) begin
        same = 1'b0;
      end
    end
    for (int c = 1; c < 4; c++) begin
      same &= count[c] == count[0];
    end
    for (int c = 1; c < 4 && same; c++) begin
      base = c * count[0];
      for (int j = 0; j < count[0]; j++) begin
        wanted = collected[j];
        wanted[50:49] = 2'(c);
        if (collected[base + j] !== wanted) begin
          same = 1'b0;
          $display("record FAIL channel %0d record %016h where %016h was due", c, collected[base + j], wanted);
        end
      end
    end
    check(count[0] > 0 && same,
          $sformatf("sample FIFOs overrun at core_clk %0.1f ns over bins %0d to %0d, records a channel %0d/%0d/%0d/%0d, all alike",
                    slow_period, first, last, count[0], count[1], count[2], count[3]));
    read_check(FRAMES, 16'h0001, "FRAMES after the overrun");
  endtask

  task automatic test_spacing();
    real periods [3] = '{9.1, 7.4, 14.3};
    real jitters [3] = '{0.4, 0.2, 0.6};
    int  gap;
    int  rates;
    rates = 3;
    load_case("basic");
    power_up();
    apply_config();
    for (int s = 0; s < rates; s++) begin
      adc_mean = periods[s];
      adc_jitter = jitters[s];
      #(1000.0);
      core_reset_pulse();
      gap = $rtoi((3000.0 * core_period / case_n - BINS * adc_mean) / adc_mean) + 1;
      gap = (gap < 0) ? 0 : gap;
      play_case($sformatf("adc_clk %0.1f ns", periods[s]), gap, 1 + s, 0);
      check_counters($sformatf("adc_clk %0.1f ns", periods[s]), case_frames, case_extra, 0, 0);
      check_frame_time($sformatf("adc_clk %0.1f ns", periods[s]));
    end
    adc_mean = 10.0;
    adc_jitter = 0.0;

    // sample FIFO overrun
    overflow_trial(20.0, 250, 290);
    overflow_trial(31.0, 100, 160);
  endtask

  // run

  function automatic real watchdog_us(input string name);
    if (name == "ring" || name == "core_reset" || name == "rst_n" || name == "adc_reset" || name == "shots256") begin
      return 6000.0;
    end
    return 4000.0;
  endfunction

  initial begin
    rst_n = 1'b0;
    ring_in = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    adc_shot = 1'b0;
    adc_ch0 = 8'd0;
    adc_ch1 = 8'd0;
    adc_ch2 = 8'd0;
    adc_ch3 = 8'd0;
    rpt_ready = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 7.142;
    end
    void'($value$plusargs("cases=%s", case_root));
    core_half = core_period / 2.0;
    $display("test %s, core_clk %0.3f ns", test_name, core_period);
    fork
      begin
        #(watchdog_us(test_name) * 1000.0);
        stop_bench($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us(test_name)));
      end
    join_none

    if (test_name == "virus") begin
      test_virus();
    end else if (test_name == "idle") begin
      test_idle();
    end else if (test_name == "basic") begin
      fork
        retune_while_filtering();
      join_none
      run_case(test_name, 1'b1);
    end else if (test_name == "shots256" || test_name == "shots4") begin
      run_case(test_name, 1'b1);
    end else if (test_name == "peaks") begin
      test_peaks();
    end else if (test_name == "backpressure") begin
      test_backpressure();
    end else if (test_name == "core_reset") begin
      test_core_reset();
    end else if (test_name == "adc_reset") begin
      test_adc_reset();
    end else if (test_name == "rst_n") begin
      test_rst_n();
    end else if (test_name == "ring") begin
      test_ring();
    end else if (test_name == "spacing") begin
      test_spacing();
    end else begin
      stop_bench({"no test named ", test_name});
    end
    finish_bench();
  end

endmodule
