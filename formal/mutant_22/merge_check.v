module merge_check (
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

  wire          gold_pipe_rst_n;
  wire          gate_pipe_rst_n;
  wire          gold_frame_take;
  wire          gate_frame_take;
  wire          gold_filter_busy;
  wire          gate_filter_busy;
  wire [3:0]    gold_fl_rd_en;
  wire [3:0]    gate_fl_rd_en;
  wire [7:0]    gold_fl_rd_addr;
  wire [7:0]    gate_fl_rd_addr;
  wire          gold_rfifo_wr_en;
  wire          gate_rfifo_wr_en;
  wire [63:0]   gold_rfifo_wr_data;
  wire [63:0]   gate_rfifo_wr_data;
  wire [15:0]   gold_dropped;
  wire [15:0]   gate_dropped;
  wire [15:0]   gold_frame_cycles;
  wire [15:0]   gate_frame_cycles;
  wire [15:0]   gold_frames;
  wire [15:0]   gate_frames;
  wire [15:0]   gold_extra_peaks;
  wire [15:0]   gate_extra_peaks;
  wire          gold_proc_enable;
  wire          gate_proc_enable;
  wire          gold_processing;
  wire          gold_start_pulse;
  wire          gold_read_active;
  wire          gold_read_gap;
  wire [9:0]    gold_read_word;
  wire [3:0]    gold_read_enable;
  wire [3:0]    gold_read_delay;
  wire [10:0]   gold_load_index;
  wire          gold_bin_valid;
  wire          gold_partial_valid;
  wire          gold_product_valid;
  wire          gold_y_valid;
  wire [10:0]   gold_y_index;
  wire [3:0]    gold_stage_valid;
  wire [35:0]   gold_stage_bin;
  wire [7:0]    gold_stage_chan;
  wire          gold_finish;
  wire [1:0]    gold_finish_chan;
  wire          gold_done;
  wire [1:0]    gold_done_chan;
  wire          gold_echo_issue;
  wire          gold_frame_open;
  wire          gold_search_done;
  wire          gold_entry_valid;
  wire [5:0]    gold_valid_chain;
  wire          gold_record_valid;
  wire         shared_differs;
  wire [20:1]  mismatch;
  wire         mismatch_cycle;
  wire [11:0]  since_start;

  merge_pair u_pair (
    .clk                (clk),
    .rst_n_in           (rst_n_in),
    .core_reset         (core_reset),
    .acc_frame_done     (acc_frame_done),
    .fl_rd_data         (fl_rd_data),
    .taps               (taps),
    .window_sel         (window_sel),
    .threshold_k        (threshold_k),
    .threshold_min      (threshold_min),
    .walk_table         (walk_table),
    .rfifo_full         (rfifo_full),
    .rfifo_wr_wake      (rfifo_wr_wake),
    .gold_pipe_rst_n    (gold_pipe_rst_n),
    .gate_pipe_rst_n    (gate_pipe_rst_n),
    .gold_frame_take    (gold_frame_take),
    .gate_frame_take    (gate_frame_take),
    .gold_filter_busy   (gold_filter_busy),
    .gate_filter_busy   (gate_filter_busy),
    .gold_fl_rd_en      (gold_fl_rd_en),
    .gate_fl_rd_en      (gate_fl_rd_en),
    .gold_fl_rd_addr    (gold_fl_rd_addr),
    .gate_fl_rd_addr    (gate_fl_rd_addr),
    .gold_rfifo_wr_en   (gold_rfifo_wr_en),
    .gate_rfifo_wr_en   (gate_rfifo_wr_en),
    .gold_rfifo_wr_data (gold_rfifo_wr_data),
    .gate_rfifo_wr_data (gate_rfifo_wr_data),
    .gold_dropped       (gold_dropped),
    .gate_dropped       (gate_dropped),
    .gold_frame_cycles  (gold_frame_cycles),
    .gate_frame_cycles  (gate_frame_cycles),
    .gold_frames        (gold_frames),
    .gate_frames        (gate_frames),
    .gold_extra_peaks   (gold_extra_peaks),
    .gate_extra_peaks   (gate_extra_peaks),
    .gold_proc_enable   (gold_proc_enable),
    .gate_proc_enable   (gate_proc_enable),
    .gold_processing    (gold_processing),
    .gold_start_pulse   (gold_start_pulse),
    .gold_read_active   (gold_read_active),
    .gold_read_gap      (gold_read_gap),
    .gold_read_word     (gold_read_word),
    .gold_read_enable   (gold_read_enable),
    .gold_read_delay    (gold_read_delay),
    .gold_load_index    (gold_load_index),
    .gold_bin_valid     (gold_bin_valid),
    .gold_partial_valid (gold_partial_valid),
    .gold_product_valid (gold_product_valid),
    .gold_y_valid       (gold_y_valid),
    .gold_y_index       (gold_y_index),
    .gold_stage_valid   (gold_stage_valid),
    .gold_stage_bin     (gold_stage_bin),
    .gold_stage_chan    (gold_stage_chan),
    .gold_finish        (gold_finish),
    .gold_finish_chan   (gold_finish_chan),
    .gold_done          (gold_done),
    .gold_done_chan     (gold_done_chan),
    .gold_echo_issue    (gold_echo_issue),
    .gold_frame_open    (gold_frame_open),
    .gold_search_done   (gold_search_done),
    .gold_entry_valid   (gold_entry_valid),
    .gold_valid_chain   (gold_valid_chain),
    .gold_record_valid  (gold_record_valid),
    .shared_differs     (shared_differs),
    .mismatch_1         (mismatch[1]),
    .mismatch_2         (mismatch[2]),
    .mismatch_3         (mismatch[3]),
    .mismatch_4         (mismatch[4]),
    .mismatch_5         (mismatch[5]),
    .mismatch_6         (mismatch[6]),
    .mismatch_7         (mismatch[7]),
    .mismatch_8         (mismatch[8]),
    .mismatch_9         (mismatch[9]),
    .mismatch_10        (mismatch[10]),
    .mismatch_11        (mismatch[11]),
    .mismatch_12        (mismatch[12]),
    .mismatch_13        (mismatch[13]),
    .mismatch_14        (mismatch[14]),
    .mismatch_15        (mismatch[15]),
    .mismatch_16        (mismatch[16]),
    .mismatch_17        (mismatch[17]),
    .mismatch_18        (mismatch[18]),
    .mismatch_19        (mismatch[19]),
    .mismatch_20        (mismatch[20]),
    .mismatch_cycle     (mismatch_cycle)
  );

  always @*
    if ($initstate)
      assume (!rst_n_in);

  // proved on the original by frame_timeline
  timeline_rules #(.ASSUME(1)) u_rules (
    .clk            (clk),
    .pipe_rst_n     (gold_pipe_rst_n),
    .acc_frame_done (acc_frame_done),
    .processing     (gold_processing),
    .start_pulse    (gold_start_pulse),
    .read_active    (gold_read_active),
    .read_gap       (gold_read_gap),
    .read_word      (gold_read_word),
    .read_enable    (gold_read_enable),
    .read_delay     (gold_read_delay),
    .load_index     (gold_load_index),
    .bin_valid      (gold_bin_valid),
    .partial_valid  (gold_partial_valid),
    .product_valid  (gold_product_valid),
    .y_valid        (gold_y_valid),
    .y_index        (gold_y_index),
    .stage_valid    (gold_stage_valid),
    .stage_bin      (gold_stage_bin),
    .stage_chan     (gold_stage_chan),
    .finish         (gold_finish),
    .finish_chan    (gold_finish_chan),
    .done           (gold_done),
    .done_chan      (gold_done_chan),
    .echo_issue     (gold_echo_issue),
    .frame_open     (gold_frame_open),
    .search_done    (gold_search_done),
    .entry_valid    (gold_entry_valid),
    .valid_chain    (gold_valid_chain),
    .record_valid   (gold_record_valid),
    .since_start    (since_start)
  );

  // set on an edge that only the gate copy takes, cleared as the filter starts
  wire start = !gold_processing && (&acc_frame_done);
  reg  lag;

  always @(posedge clk or negedge gold_pipe_rst_n) begin
    if (!gold_pipe_rst_n)
      lag <= 1'b0;
    else if (start)
      lag <= 1'b0;
    else if (!gold_proc_enable)
      lag <= 1'b1;
  end

  always @*
    assert (!(gold_processing || gold_frame_open) || !lag);

  // registers kept once load the same value in both copies
  always @*
    assert (!shared_differs);

  // the other registers agree from a fixed cycle of each frame until an edge that the original skips
  genvar cycle;
  generate
    for (cycle = 1; cycle <= 20; cycle = cycle + 1) begin : g_group
      always @*
        if (!lag && (since_start == 12'd0 || since_start >= cycle))
          assert (!mismatch[cycle]);
    end
  endgenerate

  always @*
    if (gold_frame_open)
      assert (!mismatch_cycle);

  // outputs, with the report FIFO written on the same edges
  always @* begin
    assert (gold_pipe_rst_n == gate_pipe_rst_n);
    assert (gold_frame_take == gate_frame_take);
    assert (gold_filter_busy == gate_filter_busy);
    assert (gold_fl_rd_en == gate_fl_rd_en);
    assert (gold_fl_rd_addr == gate_fl_rd_addr);
    assert (gold_rfifo_wr_en == gate_rfifo_wr_en);
    assert (!gold_rfifo_wr_en || gold_rfifo_wr_data == gate_rfifo_wr_data);
    assert (gold_dropped == gate_dropped);
    assert (gold_frame_cycles == gate_frame_cycles);
    assert (gold_frames == gate_frames);
    assert (gold_extra_peaks == gate_extra_peaks);
    assert ((gold_proc_enable && (gold_rfifo_wr_en || rfifo_wr_wake)) ==
            (gate_proc_enable && (gate_rfifo_wr_en || rfifo_wr_wake)));
  end

endmodule
