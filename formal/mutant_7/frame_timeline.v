module frame_timeline (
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

  // core cycles since the filter last started, zero until it does
  wire start = !processing && (&acc_frame_done);
  reg [11:0] since_start;

  always @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n)
      since_start <= 12'd0;
    else if (start)
      since_start <= 12'd1;
    else if (since_start != 12'd0 && since_start != 12'hfff)
      since_start <= since_start + 12'd1;
  end

  // frames complete no sooner than the processing budget of 2,200 cycles after the last start
  always @*
    assume (!(&acc_frame_done) || since_start <= 12'd1 || since_start >= 12'd2200);

  // stages added by the retiming of speed grade 160
`ifdef PARTIAL_STAGE
  localparam [11:0] F = 12'd1;
`else
  localparam [11:0] F = 12'd0;
`endif
`ifdef ENTRY_STAGE
  localparam [11:0] R = F + 12'd1;
`else
  localparam [11:0] R = F;
`endif

  wire        started = since_start != 12'd0;
  wire [11:0] m = since_start;
  wire [11:0] m4 = m - 12'd4;
  wire [11:0] m7 = m - 12'd7 - F;
  wire [11:0] m8 = m - 12'd8 - F;
  wire [11:0] m9 = m - 12'd9 - F;
  wire [11:0] m10 = m - 12'd10 - F;
  wire [11:0] m11 = m - 12'd11 - F;
  wire [11:0] m12 = m - 12'd12 - F;
  wire [11:0] m13 = m - 12'd13 - F;

  // idle after reset
  always @*
    if (!started)
      assert (!processing && !start_pulse && !read_active && !read_gap && read_word == 10'd0 &&
              read_enable == 4'd0 && read_delay == 4'd0 && load_index == 11'd0 && !bin_valid &&
              !partial_valid && !product_valid && !y_valid && y_index == 11'd0 && stage_valid == 4'd0 &&
              !finish && !done && !echo_issue && !frame_open && !search_done && !entry_valid &&
              valid_chain == 6'd0 && !record_valid);

  // filter schedule
  always @*
    if (started) begin
      assert (processing == (m <= 12'd2054 + F));
      assert (start_pulse == (m == 12'd1));
      assert (read_active == (m <= 12'd2047));
      assert (read_gap == (m <= 12'd2048 && m[0]));
      assert (read_word == ((m <= 12'd2047) ? m[10:1] : 10'd0));
      assert (read_enable == ((m <= 12'd2047 && m[0]) ? (4'b0001 << m[10:9]) : 4'd0));
      assert (read_delay[0] == (m >= 12'd2 && m <= 12'd2048 && !m[0]));
      assert (read_delay[1] == (m >= 12'd3 && m <= 12'd2049 && m[0]));
      assert (read_delay[2] == (m >= 12'd4 && m <= 12'd2050 && !m[0]));
      assert (read_delay[3] == (m >= 12'd5 && m <= 12'd2051 && m[0]));
      assert (load_index == ((m >= 12'd5 && m <= 12'd2051) ? m4[10:0] : 11'd0));
      assert (bin_valid == (m >= 12'd5 && m <= 12'd2052));
      assert (partial_valid == (F != 12'd0 && m >= 12'd6 && m <= 12'd2053));
      assert (product_valid == (m >= 12'd6 + F && m <= 12'd2053 + F));
      assert (y_index == ((m >= 12'd7 + F && m <= 12'd2054 + F) ? m7[10:0] : 11'h7ff));
      assert (y_valid == (m >= 12'd7 + F && m <= 12'd2054 + F && m7[8:0] >= 9'd11));
    end

  // detection delay line and channel ends
  always @*
    if (started) begin
      assert (stage_valid[0] == (m >= 12'd8 + F && m <= 12'd2055 + F && m8[8:0] >= 9'd11));
      assert (stage_valid[1] == (m >= 12'd9 + F && m <= 12'd2056 + F && m9[8:0] >= 9'd11));
      assert (stage_valid[2] == (m >= 12'd10 + F && m <= 12'd2057 + F && m10[8:0] >= 9'd11));
      assert (stage_valid[3] == (m >= 12'd11 + F && m <= 12'd2058 + F && m11[8:0] >= 9'd11));
      assert (!stage_valid[0] || (stage_bin[8:0] == m8[8:0] && stage_chan[1:0] == m8[10:9]));
      assert (!stage_valid[1] || (stage_bin[17:9] == m9[8:0] && stage_chan[3:2] == m9[10:9]));
      assert (!stage_valid[2] || (stage_bin[26:18] == m10[8:0] && stage_chan[5:4] == m10[10:9]));
      assert (!stage_valid[3] || (stage_bin[35:27] == m11[8:0] && stage_chan[7:6] == m11[10:9]));
      assert (finish == (m >= 12'd12 + F && m <= 12'd2059 + F && m12[8:0] == 9'd511));
      assert (!finish || finish_chan == m12[10:9]);
      assert (done == (m >= 12'd13 + F && m <= 12'd2060 + F && m13[8:0] == 9'd511));
      assert (!done || done_chan == m13[10:9]);
      assert (!echo_issue || (m >= 12'd12 + F && m <= 12'd2059 + F));
    end

  // refinement pipeline and frame
  always @*
    if (started) begin
      assert (!entry_valid || (R != F && m >= 12'd13 + F && m <= 12'd2060 + F));
      assert (!valid_chain[0] || (m >= 12'd13 + R && m <= 12'd2060 + R));
      assert (!valid_chain[1] || (m >= 12'd14 + R && m <= 12'd2061 + R));
      assert (!valid_chain[2] || (m >= 12'd15 + R && m <= 12'd2062 + R));
      assert (!valid_chain[3] || (m >= 12'd16 + R && m <= 12'd2063 + R));
      assert (!valid_chain[4] || (m >= 12'd17 + R && m <= 12'd2064 + R));
      assert (!valid_chain[5] || (m >= 12'd18 + R && m <= 12'd2065 + R));
      assert (!record_valid || (m >= 12'd19 + R && m <= 12'd2066 + R));
      assert (!(m >= 12'd2 && m <= 12'd2061 + F) || frame_open);
      assert (!frame_open || (m >= 12'd2 && m <= 12'd2067 + R));
      assert (!search_done || (frame_open && m >= 12'd2061 + F));
      assert (!(frame_open && m >= 12'd2061 + F) || search_done);
    end

  // the wake term of detection is covered by the open frame
  wire detection_active = (|stage_valid) || echo_issue || finish || done;

  always @*
    assert (!detection_active || frame_open);

endmodule
