module pair_miter (
  input wire         clk,
  input wire         rst_n_in,
  input wire         core_reset,
  input wire [3:0]   acc_frame_done,
  input wire [127:0] fl_rd_data,
  input wire [95:0]  taps,
  input wire [1:0]   window_sel,
  input wire [7:0]   threshold_k,
  input wire [15:0]  threshold_min,
  input wire [511:0] walk_table,
  input wire         rfifo_full,
  input wire         rfifo_wr_wake,
  output wire        outputs_differ
);

  wire [1:0]   pipe_rst_n;
  wire [1:0]   frame_take;
  wire [1:0]   filter_busy;
  wire [7:0]   fl_rd_en;
  wire [15:0]  fl_rd_addr;
  wire [1:0]   rfifo_wr_en;
  wire [127:0] rfifo_wr_data;
  wire [31:0]  dropped;
  wire [31:0]  frame_cycles;
  wire [31:0]  frames;
  wire [31:0]  extra_peaks;
  wire [1:0]   proc_enable;
  wire         processing;
  wire [3:0]   stage_valid;
  wire         echo_issue;
  wire         finish;
  wire         done;
  wire         frame_open;

  path_miter u_miter (
    .in_clk             (clk),
    .in_rst_n_in        (rst_n_in),
    .in_core_reset      (core_reset),
    .in_acc_frame_done  (acc_frame_done),
    .in_fl_rd_data      (fl_rd_data),
    .in_taps            (taps),
    .in_window_sel      (window_sel),
    .in_threshold_k     (threshold_k),
    .in_threshold_min   (threshold_min),
    .in_walk_table      (walk_table),
    .in_rfifo_full      (rfifo_full),
    .in_rfifo_wr_wake   (rfifo_wr_wake),
    .gold_pipe_rst_n    (pipe_rst_n[0]),
    .gate_pipe_rst_n    (pipe_rst_n[1]),
    .gold_frame_take    (frame_take[0]),
    .gate_frame_take    (frame_take[1]),
    .gold_filter_busy   (filter_busy[0]),
    .gate_filter_busy   (filter_busy[1]),
    .gold_fl_rd_en      (fl_rd_en[3:0]),
    .gate_fl_rd_en      (fl_rd_en[7:4]),
    .gold_fl_rd_addr    (fl_rd_addr[7:0]),
    .gate_fl_rd_addr    (fl_rd_addr[15:8]),
    .gold_rfifo_wr_en   (rfifo_wr_en[0]),
    .gate_rfifo_wr_en   (rfifo_wr_en[1]),
    .gold_rfifo_wr_data (rfifo_wr_data[63:0]),
    .gate_rfifo_wr_data (rfifo_wr_data[127:64]),
    .gold_dropped       (dropped[15:0]),
    .gate_dropped       (dropped[31:16]),
    .gold_frame_cycles  (frame_cycles[15:0]),
    .gate_frame_cycles  (frame_cycles[31:16]),
    .gold_frames        (frames[15:0]),
    .gate_frames        (frames[31:16]),
    .gold_extra_peaks   (extra_peaks[15:0]),
    .gate_extra_peaks   (extra_peaks[31:16]),
    .gold_proc_enable   (proc_enable[0]),
    .gate_proc_enable   (proc_enable[1]),
    .gold_processing    (processing),
    .gold_stage_valid   (stage_valid),
    .gold_echo_issue    (echo_issue),
    .gold_finish        (finish),
    .gold_done          (done),
    .gold_frame_open    (frame_open)
  );

  // the report FIFO takes wr_data only with wr_en, and an edge changes it only with wr_en or its reset handshake
  assign outputs_differ = pipe_rst_n[0] != pipe_rst_n[1] || frame_take[0] != frame_take[1] ||
                          filter_busy[0] != filter_busy[1] || fl_rd_en[3:0] != fl_rd_en[7:4] ||
                          fl_rd_addr[7:0] != fl_rd_addr[15:8] || rfifo_wr_en[0] != rfifo_wr_en[1] ||
                          (rfifo_wr_en[0] && rfifo_wr_data[63:0] != rfifo_wr_data[127:64]) ||
                          dropped[15:0] != dropped[31:16] || frame_cycles[15:0] != frame_cycles[31:16] ||
                          frames[15:0] != frames[31:16] || extra_peaks[15:0] != extra_peaks[31:16] ||
                          (proc_enable[0] && (rfifo_wr_en[0] || rfifo_wr_wake)) !=
                          (proc_enable[1] && (rfifo_wr_en[1] || rfifo_wr_wake));

  always @*
    if ($initstate)
      assume (!rst_n_in);

  wire start = !processing && (&acc_frame_done);
  reg [11:0] since_start;

  always @(posedge clk or negedge pipe_rst_n[0]) begin
    if (!pipe_rst_n[0])
      since_start <= 12'd0;
    else if (start)
      since_start <= 12'd1;
    else if (since_start != 12'd0 && since_start != 12'hfff)
      since_start <= since_start + 12'd1;
  end

  // frames complete no sooner than the processing budget of 2,200 cycles after the last start
  always @*
    assume (!(&acc_frame_done) || since_start <= 12'd1 || since_start >= 12'd2200);

  // proved on the original by frame_timeline
  always @*
    assume (!((|stage_valid) || echo_issue || finish || done) || frame_open);

endmodule

module output_miter (
  input wire         clk,
  input wire         rst_n_in,
  input wire         core_reset,
  input wire [3:0]   acc_frame_done,
  input wire [127:0] fl_rd_data,
  input wire [95:0]  taps,
  input wire [1:0]   window_sel,
  input wire [7:0]   threshold_k,
  input wire [15:0]  threshold_min,
  input wire [511:0] walk_table,
  input wire         rfifo_full,
  input wire         rfifo_wr_wake
);

  wire outputs_differ;

  pair_miter u_pair (
    .clk              (clk),
    .rst_n_in         (rst_n_in),
    .core_reset       (core_reset),
    .acc_frame_done   (acc_frame_done),
    .fl_rd_data       (fl_rd_data),
    .taps             (taps),
    .window_sel       (window_sel),
    .threshold_k      (threshold_k),
    .threshold_min    (threshold_min),
    .walk_table       (walk_table),
    .rfifo_full       (rfifo_full),
    .rfifo_wr_wake    (rfifo_wr_wake),
    .outputs_differ   (outputs_differ)
  );

  always @*
    assert (!outputs_differ);

endmodule
