module mutant_8_pipeline (
  input wire         clk,
  input wire         rst_n,
  input wire [3:0]   frame_done,
  input wire [127:0] rd_data,
  input wire [95:0]  taps,
  input wire [1:0]   window_sel,
  input wire [7:0]   threshold_k,
  input wire [7:0]   walk_value,
  input wire         fifo_full
);

  wire        frame_start;
  wire        y_valid;
  wire [28:0] y_data;
  wire [8:0]  y_bin;
  wire [1:0]  y_chan;
  wire        echo_valid;
  wire [1:0]  echo_chan;
  wire [2:0]  echo_index;
  wire [8:0]  echo_bin;
  wire [28:0] echo_a;
  wire [28:0] echo_b;
  wire [28:0] echo_c;
  wire [28:0] echo_floor;
  wire        echo_plateau;
  wire        chan_done;
  wire [1:0]  chan_done_chan;
  wire        frame_take;
  wire        filter_busy;
  wire [3:0]  filter_rd_en;
  wire        detect_busy;
  wire [15:0] extra_peaks;
  wire        record_write;
  wire        refine_busy;
  wire [15:0] dropped;
  wire [15:0] frame_cycles;
  wire [15:0] frames;

  fwp_filter #(.TAPS(12)) u_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .frame_done  (frame_done),
    .frame_take  (frame_take),
    .frame_start (frame_start),
    .busy        (filter_busy),
    .rd_en       (filter_rd_en),
    .rd_addr     (),
    .rd_data     (rd_data),
    .taps        (taps),
    .y_valid     (y_valid),
    .y_data      (y_data),
    .y_bin       (y_bin),
    .y_chan      (y_chan)
  );

  fwp_detect #(.TAPS(12)) u_detect (
    .clk            (clk),
    .rst_n          (rst_n),
    .window_sel     (window_sel),
    .threshold_k    (threshold_k),
    .y_valid        (y_valid),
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

  fwp_refine #(.TAPS(12)) u_refine (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .walk_index     (),
    .walk_value     (walk_value),
    .fifo_wr_en     (record_write),
    .fifo_wr_data   (),
    .fifo_full      (fifo_full),
    .busy           (refine_busy),
    .dropped        (dropped),
    .frame_cycles   (frame_cycles),
    .frames         (frames)
  );

  reg first = 1'b1;

  always @(posedge clk)
    first <= 1'b0;

  // with channel 0 unfinished the units stay quiet
  always @* begin
    if (first)
      assume (!rst_n);
    assume (!frame_done[0]);
    assert (!frame_take && !filter_busy && filter_rd_en == 4'd0 && !detect_busy &&
            extra_peaks == 16'd0 && !record_write && !refine_busy && dropped == 16'd0 &&
            frame_cycles == 16'd0 && frames == 16'd0);
  end

endmodule
