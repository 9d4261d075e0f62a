module step_check (
  input wire         clk,
  input wire         rst_n_in,
  input wire         core_reset,
  input wire [3:0]   acc_frame_done,
  input wire [127:0] fl_rd_data,
  input wire [95:0]  taps,
  input wire [1:0]   window_sel,
  input wire [7:0]   threshold_k,
  input wire [511:0] walk_table,
  input wire         rfifo_full,
  input wire         rfifo_wr_wake
);

  wire       differs;
  wire [3:0] stage_valid;
  wire       echo_issue;
  wire       finish;
  wire       done;
  wire       frame_open;

  step_pair u_pair (
    .clk              (clk),
    .rst_n_in         (rst_n_in),
    .core_reset       (core_reset),
    .acc_frame_done   (acc_frame_done),
    .fl_rd_data       (fl_rd_data),
    .taps             (taps),
    .window_sel       (window_sel),
    .threshold_k      (threshold_k),
    .walk_table       (walk_table),
    .rfifo_full       (rfifo_full),
    .rfifo_wr_wake    (rfifo_wr_wake),
    .differs          (differs),
    .gold_stage_valid (stage_valid),
    .gold_echo_issue  (echo_issue),
    .gold_finish      (finish),
    .gold_done        (done),
    .gold_frame_open  (frame_open)
  );

  // from any state of the original that frame_timeline allows
  always @*
    assume (!((|stage_valid) || echo_issue || finish || done) || frame_open);

  always @*
    assert (!differs);

endmodule
