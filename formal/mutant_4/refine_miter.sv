module refine_miter (
  input wire        clk,
  input wire        rst_n,
  input wire        frame_start,
  input wire        echo_valid,
  input wire [1:0]  echo_chan,
  input wire [2:0]  echo_index,
  input wire [8:0]  echo_bin,
  input wire [28:0] echo_a,
  input wire [28:0] echo_b,
  input wire [28:0] echo_c,
  input wire [28:0] echo_floor,
  input wire        echo_plateau,
  input wire        chan_done,
  input wire [1:0]  chan_done_chan,
  input wire [7:0]  walk_value,
  input wire        fifo_full
);

  wire [5:0]  walk_index [0:1];
  wire        fifo_wr_en [0:1];
  wire [63:0] fifo_wr_data [0:1];
  wire        busy [0:1];
  wire [15:0] dropped [0:1];
  wire [15:0] frame_cycles [0:1];
  wire [15:0] frames [0:1];

  fwp_refine #(.TAPS(16)) u_original (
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
    .walk_index     (walk_index[0]),
    .walk_value     (walk_value),
    .fifo_wr_en     (fifo_wr_en[0]),
    .fifo_wr_data   (fifo_wr_data[0]),
    .fifo_full      (fifo_full),
    .busy           (busy[0]),
    .dropped        (dropped[0]),
    .frame_cycles   (frame_cycles[0]),
    .frames         (frames[0])
  );

  fwp_refine_mutant #(.TAPS(16)) u_mutant (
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
    .walk_index     (walk_index[1]),
    .walk_value     (walk_value),
    .fifo_wr_en     (fifo_wr_en[1]),
    .fifo_wr_data   (fifo_wr_data[1]),
    .fifo_full      (fifo_full),
    .busy           (busy[1]),
    .dropped        (dropped[1]),
    .frame_cycles   (frame_cycles[1]),
    .frames         (frames[1])
  );

  // reset first
  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @*
    if (!started)
      assume (!rst_n);

  // peak shape, proved by detect_peak
  always @*
    if (echo_valid)
      assume ($signed(echo_a) < $signed(echo_b) && $signed(echo_c) <= $signed(echo_b));

  // outputs. the report FIFO passes the record only to the macro's A_DIN, which is
  // read only in a write, so the record is compared only while it is written
  always @* begin
    assert (walk_index[0] == walk_index[1]);
    assert (fifo_wr_en[0] == fifo_wr_en[1]);
    if (fifo_wr_en[0])
      assert (fifo_wr_data[0] == fifo_wr_data[1]);
    assert (busy[0] == busy[1]);
    assert (dropped[0] == dropped[1]);
    assert (frame_cycles[0] == frame_cycles[1]);
    assert (frames[0] == frames[1]);
  end

`ifdef HELPERS
  // first stage
  always @* begin
    assert (u_original.first_valid == u_mutant.first_valid);
    assert (u_original.first_divisor == u_mutant.first_divisor);
    assert (u_original.first_remainder == u_mutant.first_remainder);
    assert (u_original.first_info == u_mutant.first_info);
    if (u_original.first_valid)
      assert (u_original.first_remainder <= {1'b0, u_original.first_divisor});
  end

  // divider stages, where an empty slot may carry any remainder
  genvar stage;
  generate
    for (stage = 1; stage < 6; stage = stage + 1) begin : g_stage
      always @* begin
        assert (u_original.g_divide[stage].valid == u_mutant.g_divide[stage].valid);
        assert (u_original.g_divide[stage].divisor == u_mutant.g_divide[stage].divisor);
        assert (u_original.g_divide[stage].info == u_mutant.g_divide[stage].info);
        if (u_original.g_divide[stage].valid) begin
          assert (u_original.g_divide[stage].remainder == u_mutant.g_divide[stage].remainder);
          assert (u_original.g_divide[stage].quotient == u_mutant.g_divide[stage].quotient);
        end
      end
    end
  endgenerate

  // record and frame state
  always @* begin
    assert (u_original.class_read == u_mutant.class_read);
    assert (u_original.class_last == u_mutant.class_last);
    assert (u_original.walk == u_mutant.walk);
    assert (u_original.frame_count == u_mutant.frame_count);
    assert (u_original.record_valid == u_mutant.record_valid);
    if (u_original.record_valid)
      assert (u_original.record == u_mutant.record);
    assert (u_original.drop_count == u_mutant.drop_count);
    assert (u_original.frame_open == u_mutant.frame_open);
    assert (u_original.search_done == u_mutant.search_done);
    assert (u_original.record_seen == u_mutant.record_seen);
    assert (u_original.cycle_count == u_mutant.cycle_count);
    assert (u_original.end_count == u_mutant.end_count);
    assert (u_original.worst_count == u_mutant.worst_count);
  end
`endif

endmodule
