module proc_path (
  input  wire         clk,
  input  wire         rst_n_in,
  input  wire         core_reset,
  input  wire [3:0]   acc_frame_done,
  input  wire [127:0] fl_rd_data,
  input  wire [95:0]  taps,
  input  wire [1:0]   window_sel,
  input  wire [7:0]   threshold_k,
  input  wire [15:0]  threshold_min,
  input  wire [511:0] walk_table,
  input  wire         rfifo_full,
  input  wire         rfifo_wr_wake,
  output wire         pipe_rst_n,
  output wire         frame_take,
  output wire         filter_busy,
  output wire [3:0]   fl_rd_en,
  output wire [7:0]   fl_rd_addr,
  output wire         rfifo_wr_en,
  output wire [63:0]  rfifo_wr_data,
  output wire [15:0]  dropped,
  output wire [15:0]  frame_cycles,
  output wire [15:0]  frames,
  output wire [15:0]  extra_peaks,
  output wire         proc_enable,
  output wire         processing,
  output wire         start_pulse,
  output wire         read_active,
  output wire         read_gap,
  output wire [9:0]   read_word,
  output wire [3:0]   read_enable,
  output wire [3:0]   read_delay,
  output wire [10:0]  load_index,
  output wire         bin_valid,
  output wire         partial_valid,
  output wire         product_valid,
  output wire         y_valid,
  output wire [10:0]  y_index,
  output wire [3:0]   stage_valid,
  output wire [35:0]  stage_bin,
  output wire [7:0]   stage_chan,
  output wire         finish,
  output wire [1:0]   finish_chan,
  output wire         done,
  output wire [1:0]   done_chan,
  output wire         echo_issue,
  output wire         refine_busy,
  output wire         frame_open,
  output wire         search_done,
  output wire         record_seen,
  output wire         entry_valid,
  output wire [5:0]   valid_chain,
  output wire         record_valid,
  output wire [15:0]  cycle_count
);

  localparam TAPS = 12;

  wire frame_start;
  wire y_valid_out;
  wire [28:0] y_data;
  wire [8:0] y_bin;
  wire [1:0] y_chan;
  wire echo_valid;
  wire [1:0] echo_chan;
  wire [2:0] echo_index;
  wire [8:0] echo_bin;
  wire [28:0] echo_a;
  wire [28:0] echo_b;
  wire [28:0] echo_c;
  wire [28:0] echo_floor;
  wire echo_plateau;
  wire chan_done;
  wire [1:0] chan_done_chan;
  wire [5:0] walk_index;
  wire [7:0] walk_value;
  wire proc_clk;
  wire detect_busy;
  wire proc_wake;

  // clocks and resets as on the die, the other roots held still
  fwp_clock_reset u_clock_reset (
    .core_clk_in    (clk),
    .adc_clk_in     (1'b0),
    .ring_clk_in    (1'b0),
    .rst_n_in       (rst_n_in),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .core_reset     (core_reset),
    .adc_reset      (1'b0),
    .cap_wake       (1'b0),
    .acc_wake       (1'b0),
    .proc_wake      (proc_wake),
    .reg_wake       (1'b0),
    .tx_wake        (1'b0),
    .core_clk       (),
    .acc_clk        (),
    .proc_clk       (proc_clk),
    .reg_clk        (),
    .cap_clk_free   (),
    .cap_clk        (),
    .rpt_clk_free   (),
    .tx_clk         (),
    .ring_clk       (),
    .core_rst_n     (),
    .pipe_rst_n     (pipe_rst_n),
    .cap_hard_rst_n (),
    .cap_rst_n      (),
    .rpt_hard_rst_n (),
    .rpt_adc_reset  (),
    .ring_rst_n     ()
  );

  // processing units, wired as in fwp_core
  fwp_filter #(.TAPS(TAPS)) u_filter (
    .clk         (proc_clk),
    .rst_n       (pipe_rst_n),
    .frame_done  (acc_frame_done),
    .frame_take  (frame_take),
    .frame_start (frame_start),
    .busy        (filter_busy),
    .rd_en       (fl_rd_en),
    .rd_addr     (fl_rd_addr),
    .rd_data     (fl_rd_data),
    .taps        (taps),
    .y_valid     (y_valid_out),
    .y_data      (y_data),
    .y_bin       (y_bin),
    .y_chan      (y_chan)
  );

  fwp_detect #(.TAPS(TAPS)) u_detect (
    .clk            (proc_clk),
    .rst_n          (pipe_rst_n),
    .window_sel     (window_sel),
    .threshold_k    (threshold_k),
`ifdef THRESHOLD_MIN
    .threshold_min  (threshold_min),
`endif
    .y_valid        (y_valid_out),
    .y_data         (y_data),
    .y_bin          (y_bin),
    .y_chan         (y_chan),
    .echo_valid     (echo_valid),
    .echo_chan      (echo_chan),
    .echo_index     (echo_index),
    .echo_bin       (echo_bin),
    .echo_a         (echo_a),
    .echo_b         (echo_b),
    .echo_c         (echo_c),
    .echo_floor     (echo_floor),
    .echo_plateau   (echo_plateau),
    .chan_done      (chan_done),
    .chan_done_chan (chan_done_chan),
    .busy           (detect_busy),
    .extra_peaks    (extra_peaks)
  );

  fwp_refine #(.TAPS(TAPS)) u_refine (
    .clk            (proc_clk),
    .rst_n          (pipe_rst_n),
    .frame_start    (frame_start),
    .echo_valid     (echo_valid),
    .echo_chan      (echo_chan),
    .echo_index     (echo_index),
    .echo_bin       (echo_bin),
    .echo_a         (echo_a),
    .echo_b         (echo_b),
    .echo_c         (echo_c),
    .echo_floor     (echo_floor),
    .echo_plateau   (echo_plateau),
    .chan_done      (chan_done),
    .chan_done_chan (chan_done_chan),
    .walk_index     (walk_index),
    .walk_value     (walk_value),
    .fifo_wr_en     (rfifo_wr_en),
    .fifo_wr_data   (rfifo_wr_data),
    .fifo_full      (rfifo_full),
    .busy           (refine_busy),
    .dropped        (dropped),
    .frame_cycles   (frame_cycles),
    .frames         (frames)
  );

  // the walk table lookup of fwp_registers
  assign walk_value = walk_table[8*walk_index +: 8];

  assign proc_wake = |{acc_frame_done, filter_busy, detect_busy, refine_busy, rfifo_wr_wake};
  assign proc_enable = proc_wake | ~pipe_rst_n;

  // probes
  assign processing = u_filter.processing;
  assign start_pulse = u_filter.start_pulse;
  assign read_active = u_filter.read_active;
  assign read_gap = u_filter.read_gap;
  assign read_word = u_filter.read_word;
  assign read_enable = u_filter.read_enable;
  assign read_delay = u_filter.read_delay;
  assign load_index = u_filter.load_index;
  assign bin_valid = u_filter.bin_valid;
  assign product_valid = u_filter.product_valid;
`ifdef PARTIAL_STAGE
  assign partial_valid = u_filter.partial_valid;
`else
  assign partial_valid = 1'b0;
`endif
  assign y_valid = u_filter.y_valid_q;
  assign y_index = u_filter.y_index;
  assign stage_valid = {u_detect.stage4_valid, u_detect.stage3_valid, u_detect.stage2_valid, u_detect.stage1_valid};
  assign stage_bin = {u_detect.stage4_bin, u_detect.stage3_bin, u_detect.stage2_bin, u_detect.stage1_bin};
  assign stage_chan = {u_detect.stage4_chan, u_detect.stage3_chan, u_detect.stage2_chan, u_detect.stage1_chan};
  assign finish = u_detect.finish;
  assign finish_chan = u_detect.finish_chan;
  assign done = u_detect.done;
  assign done_chan = u_detect.done_chan;
  assign echo_issue = u_detect.echo_issue;
  assign frame_open = u_refine.frame_open;
  assign search_done = u_refine.search_done;
  assign record_seen = u_refine.record_seen;
`ifdef ENTRY_STAGE
  assign entry_valid = u_refine.entry_valid;
`else
  assign entry_valid = 1'b0;
`endif
  assign valid_chain = u_refine.valid_chain;
  assign record_valid = u_refine.record_valid;
  assign cycle_count = u_refine.cycle_count;

endmodule
