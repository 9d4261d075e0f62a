module detect_peak (
  input wire        clk,
  input wire        rst_n,
  input wire [1:0]  window_sel,
  input wire [7:0]  threshold_k,
  input wire        y_valid,
  input wire [28:0] y_data,
  input wire [8:0]  y_bin,
  input wire [1:0]  y_chan
);

  wire        echo_valid;
  wire [28:0] echo_a;
  wire [28:0] echo_b;
  wire [28:0] echo_c;

  fwp_detect #(.TAPS(16)) u_detect (
    .clk            (clk),
    .rst_n          (rst_n),
    .window_sel     (window_sel),
    .threshold_k    (threshold_k),
    .y_valid        (y_valid),
    .y_data         (y_data),
    .y_bin          (y_bin),
    .y_chan         (y_chan),
    .echo_valid     (echo_valid),
    .echo_chan      (),
    .echo_index     (),
    .echo_bin       (),
    .echo_a         (echo_a),
    .echo_b         (echo_b),
    .echo_c         (echo_c),
    .echo_floor     (),
    .echo_plateau   (),
    .chan_done      (),
    .chan_done_chan (),
    .busy           (),
    .extra_peaks    ()
  );

  // reset first
  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @*
    if (!started)
      assume (!rst_n);

  // the filter's stream, proved by filter_stream
  reg carry_on;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      carry_on <= 1'b0;
    else
      carry_on <= y_valid && (y_bin != 9'd511);
  end

  always @*
    if (carry_on)
      assume (y_valid);

  // peak shape
  always @*
    if (echo_valid)
      assert ($signed(echo_a) < $signed(echo_b) && $signed(echo_c) <= $signed(echo_b));

`ifdef HELPERS
  // comparisons, where the reset state has equal data but no level flag
  reg clocked;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      clocked <= 1'b0;
    else
      clocked <= 1'b1;
  end

  always @* begin
    assert (u_detect.stage4_rise == ($signed(u_detect.stage4_data) > $signed(u_detect.stage5_data)));
    if (clocked)
      assert (u_detect.stage4_level == (u_detect.stage4_data == u_detect.stage5_data));
    else
      assert (!u_detect.pending);
  end

  // delay line
  always @* begin
    assert (carry_on == (u_detect.stage1_valid && (u_detect.stage1_bin != 9'd511)));
    if (u_detect.stage2_valid && (u_detect.stage2_bin != 9'd511))
      assert (u_detect.stage1_valid);
    if (u_detect.stage3_valid && (u_detect.stage3_bin != 9'd511))
      assert (u_detect.stage2_valid);
    if (u_detect.stage4_valid && (u_detect.stage4_bin != 9'd511))
      assert (u_detect.stage3_valid);
  end

  // candidate
  always @*
    if (u_detect.pending) begin
      assert (u_detect.stage4_valid);
      assert ($signed(u_detect.candidate_a) < $signed(u_detect.candidate_b));
      assert (u_detect.stage5_data == u_detect.candidate_b);
      assert (u_detect.stage4_data == u_detect.candidate_c || u_detect.candidate_c == u_detect.candidate_b);
    end
`endif

endmodule
