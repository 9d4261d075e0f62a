module frame_timeline (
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

  wire         pipe_rst_n;
  wire         frame_take;
  wire         filter_busy;
  wire [3:0]   fl_rd_en;
  wire [7:0]   fl_rd_addr;
  wire         rfifo_wr_en;
  wire [63:0]  rfifo_wr_data;
  wire [15:0]  dropped;
  wire [15:0]  frame_cycles;
  wire [15:0]  frames;
  wire [15:0]  extra_peaks;
  wire         proc_enable;
  wire         processing;
  wire         start_pulse;
  wire         read_active;
  wire         read_gap;
  wire [9:0]   read_word;
  wire [3:0]   read_enable;
  wire [3:0]   read_delay;
  wire [10:0]  load_index;
  wire         bin_valid;
  wire         partial_valid;
  wire         product_valid;
  wire         y_valid;
  wire [10:0]  y_index;
  wire [3:0]   stage_valid;
  wire [35:0]  stage_bin;
  wire [7:0]   stage_chan;
  wire         finish;
  wire [1:0]   finish_chan;
  wire         done;
  wire [1:0]   done_chan;
  wire         echo_issue;
  wire         refine_busy;
  wire         frame_open;
  wire         search_done;
  wire         record_seen;
  wire         entry_valid;
  wire [5:0]   valid_chain;
  wire         record_valid;
  wire [15:0]  cycle_count;

  path_gold u_path (
    .clk            (clk),
    .rst_n_in       (rst_n_in),
    .core_reset     (core_reset),
    .acc_frame_done (acc_frame_done),
    .fl_rd_data     (fl_rd_data),
    .taps           (taps),
    .window_sel     (window_sel),
    .threshold_k    (threshold_k),
    .threshold_min  (threshold_min),
    .walk_table     (walk_table),
    .rfifo_full     (rfifo_full),
    .rfifo_wr_wake  (rfifo_wr_wake),
    .pipe_rst_n     (pipe_rst_n),
    .frame_take     (frame_take),
    .filter_busy    (filter_busy),
    .fl_rd_en       (fl_rd_en),
    .fl_rd_addr     (fl_rd_addr),
    .rfifo_wr_en    (rfifo_wr_en),
    .rfifo_wr_data  (rfifo_wr_data),
    .dropped        (dropped),
    .frame_cycles   (frame_cycles),
    .frames         (frames),
    .extra_peaks    (extra_peaks),
    .proc_enable    (proc_enable),
    .processing     (processing),
    .start_pulse    (start_pulse),
    .read_active    (read_active),
    .read_gap       (read_gap),
    .read_word      (read_word),
    .read_enable    (read_enable),
    .read_delay     (read_delay),
    .load_index     (load_index),
    .bin_valid      (bin_valid),
    .partial_valid  (partial_valid),
    .product_valid  (product_valid),
    .y_valid        (y_valid),
    .y_index        (y_index),
    .stage_valid    (stage_valid),
    .stage_bin      (stage_bin),
    .stage_chan     (stage_chan),
    .finish         (finish),
    .finish_chan    (finish_chan),
    .done           (done),
    .done_chan      (done_chan),
    .echo_issue     (echo_issue),
    .refine_busy    (refine_busy),
    .frame_open     (frame_open),
    .search_done    (search_done),
    .record_seen    (record_seen),
    .entry_valid    (entry_valid),
    .valid_chain    (valid_chain),
    .record_valid   (record_valid),
    .cycle_count    (cycle_count)
  );

  // power-up reset
  always @*
    if ($initstate)
      assume (!rst_n_in);

  wire [11:0] since_start;

  timeline_rules #(.ASSUME(0)) u_rules (
    .clk            (clk),
    .pipe_rst_n     (pipe_rst_n),
    .acc_frame_done (acc_frame_done),
    .processing     (processing),
    .start_pulse    (start_pulse),
    .read_active    (read_active),
    .read_gap       (read_gap),
    .read_word      (read_word),
    .read_enable    (read_enable),
    .read_delay     (read_delay),
    .load_index     (load_index),
    .bin_valid      (bin_valid),
    .partial_valid  (partial_valid),
    .product_valid  (product_valid),
    .y_valid        (y_valid),
    .y_index        (y_index),
    .stage_valid    (stage_valid),
    .stage_bin      (stage_bin),
    .stage_chan     (stage_chan),
    .finish         (finish),
    .finish_chan    (finish_chan),
    .done           (done),
    .done_chan      (done_chan),
    .echo_issue     (echo_issue),
    .frame_open     (frame_open),
    .search_done    (search_done),
    .entry_valid    (entry_valid),
    .valid_chain    (valid_chain),
    .record_valid   (record_valid),
    .since_start    (since_start)
  );

endmodule
