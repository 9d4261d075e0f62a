module filter_stream (
  input wire         clk,
  input wire         rst_n,
  input wire [3:0]   frame_done,
  input wire [127:0] rd_data,
  input wire [127:0] taps
);

  wire       y_valid;
  wire [8:0] y_bin;

  fwp_filter #(.TAPS(16)) u_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .frame_done  (frame_done),
    .frame_take  (),
    .frame_start (),
    .busy        (),
    .rd_en       (),
    .rd_addr     (),
    .rd_data     (rd_data),
    .taps        (taps),
    .y_valid     (y_valid),
    .y_data      (),
    .y_bin       (y_bin),
    .y_chan      ()
  );

  // reset first
  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @*
    if (!started)
      assume (!rst_n);

  // no gap inside a channel
  reg       carry_on;
  reg [8:0] bin_expected;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_on <= 1'b0;
      bin_expected <= 9'd0;
    end else begin
      carry_on <= y_valid && (y_bin != 9'd511);
      bin_expected <= y_bin + 9'd1;
    end
  end

  always @*
    if (carry_on)
      assert (y_valid && (y_bin == bin_expected));

`ifdef HELPERS
  // phase of the frame, 1 in the cycle after start
  reg [11:0] elapsed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      elapsed <= 12'd0;
    else if (u_filter.start)
      elapsed <= 12'd1;
    else if (u_filter.processing)
      elapsed <= elapsed + 12'd1;
  end

  wire reading = (elapsed >= 12'd1) && (elapsed <= 12'd2047);
  wire [11:0] load_count = elapsed - 12'd4;
  wire [11:0] output_count = elapsed - 12'd7;

  always @* begin
    assert (elapsed <= 12'd2055);
    assert (u_filter.processing == ((elapsed >= 12'd1) && (elapsed <= 12'd2054)));
    assert (u_filter.start_pulse == (elapsed == 12'd1));
    assert (u_filter.read_active == reading);
    assert (u_filter.read_gap == (reading && elapsed[0]));
    assert (u_filter.read_word == (reading ? elapsed[10:1] : 10'd0));
    assert (u_filter.read_enable == ((reading && elapsed[0]) ? (4'b0001 << elapsed[10:9]) : 4'd0));
    assert (u_filter.read_delay[0] == ((elapsed >= 12'd2) && (elapsed <= 12'd2048) && !elapsed[0]));
    assert (u_filter.read_delay[1] == ((elapsed >= 12'd3) && (elapsed <= 12'd2049) && elapsed[0]));
    assert (u_filter.read_delay[2] == ((elapsed >= 12'd4) && (elapsed <= 12'd2050) && !elapsed[0]));
    assert (u_filter.read_delay[3] == ((elapsed >= 12'd5) && (elapsed <= 12'd2051) && elapsed[0]));
    assert (u_filter.load_index == (((elapsed >= 12'd4) && (elapsed <= 12'd2051)) ? load_count[10:0] : 11'd0));
    assert (u_filter.bin_valid == ((elapsed >= 12'd5) && (elapsed <= 12'd2052)));
    assert (u_filter.product_valid == ((elapsed >= 12'd6) && (elapsed <= 12'd2053)));
    if (elapsed == 12'd0)
      assert (u_filter.y_index == 11'd0);
    else if ((elapsed <= 12'd6) || (elapsed == 12'd2055))
      assert (u_filter.y_index == 11'h7ff);
    else
      assert (u_filter.y_index == output_count[10:0]);
    assert (u_filter.y_valid_q == ((elapsed >= 12'd7) && (elapsed <= 12'd2054) && (output_count[8:0] >= 9'd15)));
  end
`endif

endmodule
