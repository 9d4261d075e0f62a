module filter_pair (
  input wire         clk,
  input wire         rst_n,
  input wire [3:0]   frame_done,
  input wire [127:0] rd_data,
  input wire [127:0] taps
);

  wire        frame_take [0:1];
  wire        frame_start [0:1];
  wire        busy [0:1];
  wire [3:0]  rd_en [0:1];
  wire [7:0]  rd_addr [0:1];
  wire        y_valid [0:1];
  wire [28:0] y_data [0:1];
  wire [8:0]  y_bin [0:1];
  wire [1:0]  y_chan [0:1];

  fwp_filter #(.TAPS(16)) u_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .frame_done  (frame_done),
    .frame_take  (frame_take[0]),
    .frame_start (frame_start[0]),
    .busy        (busy[0]),
    .rd_en       (rd_en[0]),
    .rd_addr     (rd_addr[0]),
    .rd_data     (rd_data),
    .taps        (taps),
    .y_valid     (y_valid[0]),
    .y_data      (y_data[0]),
    .y_bin       (y_bin[0]),
    .y_chan      (y_chan[0])
  );

  fwp_filter_mutant #(.TAPS(16)) u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .frame_done  (frame_done),
    .frame_take  (frame_take[1]),
    .frame_start (frame_start[1]),
    .busy        (busy[1]),
    .rd_en       (rd_en[1]),
    .rd_addr     (rd_addr[1]),
    .rd_data     (rd_data),
    .taps        (taps),
    .y_valid     (y_valid[1]),
    .y_data      (y_data[1]),
    .y_bin       (y_bin[1]),
    .y_chan      (y_chan[1])
  );

  // reset first
  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @*
    if (!started)
      assume (!rst_n);

  // whether a term of tap 9 with a clear bit 23 has entered each partial sum, bit 10 for
  // the term register and bit k for partial k. the reset state has a clear term register
  // but no term in the sums yet
  reg [10:0] shifted;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      shifted <= 11'b100_0000_0000;
    else
      shifted <= {~u_original.tap_values[79], shifted[10:1]};
  end

  wire [28:0] y_offset = shifted[0] ? 29'h0080_0000 : 29'd0;

  // outputs, equal but for the offset of y
  wire [10:0] output_facts = {
    frame_take[0] == frame_take[1],
    frame_start[0] == frame_start[1],
    busy[0] == busy[1],
    rd_en[0] == rd_en[1],
    rd_addr[0] == rd_addr[1],
    y_valid[0] == y_valid[1],
    y_bin[0] == y_bin[1],
    y_chan[0] == y_chan[1],
    y_data[1] == y_data[0] - y_offset,
    y_data[0][28] == y_data[0][27],
    y_data[1][28] == y_data[1][27]
  };

  // stream seen by detection
  reg       carry_on;
  reg [8:0] bin_expected;
  reg       shifted_before;
  reg [2:0] valid_before;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_on <= 1'b0;
      bin_expected <= 9'd0;
      shifted_before <= 1'b0;
      valid_before <= 3'd0;
    end else begin
      carry_on <= y_valid[0] && (y_bin[0] != 9'd511);
      bin_expected <= y_bin[0] + 9'd1;
      shifted_before <= shifted[0];
      valid_before <= {valid_before[1:0], y_valid[0]};
    end
  end

  wire [4:0] stream_facts = {
    !carry_on || (y_valid[0] && (y_bin[0] == bin_expected)),
    !carry_on || (shifted[0] == shifted_before),
    !y_valid[0] || (y_bin[0] >= 9'd15),
    !y_valid[0] || carry_on || (y_bin[0] == 9'd15),
    !y_valid[0] || (y_bin[0] != 9'd15) || (valid_before == 3'd0)
  };

  // phase of the frame, 1 in the cycle after start, counting on to 2060 after the frame
  reg [11:0] elapsed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      elapsed <= 12'd0;
    else if (u_original.start)
      elapsed <= 12'd1;
    else if ((elapsed != 12'd0) && (elapsed != 12'd2060))
      elapsed <= elapsed + 12'd1;
  end

  function automatic output_valid(input [11:0] phase);
    reg [11:0] count;
    begin
      count = phase - 12'd7;
      output_valid = (phase >= 12'd7) && (phase <= 12'd2054) && (count[8:0] >= 9'd15);
    end
  endfunction

  wire        reading = (elapsed >= 12'd1) && (elapsed <= 12'd2047);
  wire [11:0] load_count = elapsed - 12'd4;
  wire [11:0] output_count = elapsed - 12'd7;
  wire [10:0] index_expected = (elapsed == 12'd0) ? 11'd0 :
                               ((elapsed <= 12'd6) || (elapsed >= 12'd2055)) ? 11'h7ff : output_count[10:0];

  wire [17:0] phase_facts = {
    elapsed <= 12'd2060,
    u_original.processing == ((elapsed >= 12'd1) && (elapsed <= 12'd2054)),
    u_original.start_pulse == (elapsed == 12'd1),
    u_original.read_active == reading,
    u_original.read_gap == (reading && elapsed[0]),
    u_original.read_word == (reading ? elapsed[10:1] : 10'd0),
    u_original.read_enable == ((reading && elapsed[0]) ? (4'b0001 << elapsed[10:9]) : 4'd0),
    u_original.read_delay[0] == ((elapsed >= 12'd2) && (elapsed <= 12'd2048) && !elapsed[0]),
    u_original.read_delay[1] == ((elapsed >= 12'd3) && (elapsed <= 12'd2049) && elapsed[0]),
    u_original.read_delay[2] == ((elapsed >= 12'd4) && (elapsed <= 12'd2050) && !elapsed[0]),
    u_original.read_delay[3] == ((elapsed >= 12'd5) && (elapsed <= 12'd2051) && elapsed[0]),
    u_original.load_index == (((elapsed >= 12'd4) && (elapsed <= 12'd2051)) ? load_count[10:0] : 11'd0),
    u_original.bin_valid == ((elapsed >= 12'd5) && (elapsed <= 12'd2052)),
    u_original.product_valid == ((elapsed >= 12'd6) && (elapsed <= 12'd2053)),
    u_original.y_index == index_expected,
    u_original.y_valid_q == output_valid(elapsed),
    (elapsed < 12'd2) || (valid_before[0] == output_valid(elapsed - 12'd1)),
    (elapsed < 12'd2) || (carry_on == (output_valid(elapsed - 12'd1) && (output_count[8:0] != 9'd0)))
  };

  wire [2:0] history_facts = {
    (elapsed < 12'd3) || (valid_before[1] == output_valid(elapsed - 12'd2)),
    (elapsed < 12'd4) || (valid_before[2] == output_valid(elapsed - 12'd3)),
    (elapsed < 12'd8) || (elapsed > 12'd2055) || (bin_expected == output_count[8:0])
  };

  // the same control in both copies
  wire [12:0] control_facts = {
    u_mutant.processing == u_original.processing,
    u_mutant.start_pulse == u_original.start_pulse,
    u_mutant.tap_values == u_original.tap_values,
    u_mutant.read_active == u_original.read_active,
    u_mutant.read_gap == u_original.read_gap,
    u_mutant.read_word == u_original.read_word,
    u_mutant.read_enable == u_original.read_enable,
    u_mutant.read_delay == u_original.read_delay,
    u_mutant.load_index == u_original.load_index,
    u_mutant.bin_valid == u_original.bin_valid,
    u_mutant.product_valid == u_original.product_valid,
    u_mutant.y_valid_q == u_original.y_valid_q,
    u_mutant.y_index == u_original.y_index
  };

  // flags settle a fixed time after start, while the taps stay
  wire [10:0] flag_facts;

  genvar flag;
  generate
    for (flag = 0; flag <= 10; flag = flag + 1) begin : g_flag
      assign flag_facts[flag] = (elapsed < 12'd12 - flag) || (shifted[flag] == !u_original.tap_values[79]);
    end
  endgenerate

  // products and partial sums. every product lies within 24-bit two's complement,
  // and the product of tap 9 is not negative while its sign bit is clear
  wire [7:0] tap_facts [0:15];

  genvar k;
  generate
    for (k = 0; k < 16; k = k + 1) begin : g_term
      localparam integer SPAN = 16 - k;

      wire signed [31:0] product = $signed(u_original.g_tap[k].pair_sum) + $signed(u_original.g_tap[k].high_term);
      wire signed [31:0] partial = $signed(u_original.g_tap[k].partial);
      wire signed [31:0] partial_mutant = $signed(u_mutant.g_tap[k].partial);
      wire               moved = (k <= 9) && shifted[k];

      assign tap_facts[k] = {
        u_mutant.g_tap[k].tap_bin == u_original.g_tap[k].tap_bin,
        u_mutant.g_tap[k].tap_triple == u_original.g_tap[k].tap_triple,
        u_mutant.g_tap[k].pair_sum == u_original.g_tap[k].pair_sum,
        u_mutant.g_tap[k].high_term == u_original.g_tap[k].high_term,
        u_original.g_tap[k].tap_triple == 18'd3 * u_original.g_tap[k].tap_bin,
        (product >= -32'sd8388608) && (product <= 32'sd8388607),
        (partial >= -(SPAN * 32'sd8388608)) && (partial <= SPAN * 32'sd8388608 - 1) &&
          (!moved || (partial >= -((SPAN - 1) * 32'sd8388608))),
        partial_mutant == (moved ? partial - 32'sd8388608 : partial)
      };
    end
  endgenerate

  wire [1:0] sign_facts = {
    u_original.g_tap[9].high_term[23] == !shifted[10],
    !shifted[10] || (g_term[9].product >= 0)
  };

  // every fact at once, for the cycle after
  wire [16*8-1:0] all_tap_facts;

  generate
    for (k = 0; k < 16; k = k + 1) begin : g_gather
      assign all_tap_facts[8*k +: 8] = tap_facts[k];
    end
  endgenerate

  wire facts = &{output_facts, stream_facts, phase_facts, history_facts, control_facts,
                 flag_facts, all_tap_facts, sign_facts};

  // a group is proved in the cycle after every fact is assumed, so the groups can be
  // proved one at a time without assuming what is being proved
  reg facts_before;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      facts_before <= 1'b1;
    else
      facts_before <= facts;
  end

`ifdef INDUCTION
  always @*
    assume (facts_before);
`endif

  wire [31:0] group_facts =
    (`GROUP == 0) ? {~21'd0, output_facts} :
    (`GROUP == 1) ? {~27'd0, stream_facts} :
    (`GROUP == 2) ? {~14'd0, phase_facts} :
    (`GROUP == 3) ? {~29'd0, history_facts} :
    (`GROUP == 4) ? {~19'd0, control_facts} :
    (`GROUP == 5) ? {~21'd0, flag_facts} :
    (`GROUP == 6) ? {~30'd0, sign_facts} :
    {~24'd0, tap_facts[(`GROUP >= 7) ? `GROUP - 7 : 0]};

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_check
      always @*
        assert (group_facts[bit_index]);
    end
  endgenerate

endmodule
