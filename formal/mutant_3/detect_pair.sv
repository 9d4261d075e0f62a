module detect_pair (
  input wire        clk,
  input wire        rst_n,
  input wire [1:0]  window_sel,
  input wire [7:0]  threshold_k,
  input wire [15:0] threshold_min,
  input wire        y_valid,
  input wire [8:0]  y_bin,
  input wire [1:0]  y_chan,
  input wire [28:0] y_original,
  input wire [28:0] y_mutant,
  input wire        y_shifted
);

  wire        echo_valid [0:1];
  wire [1:0]  echo_chan [0:1];
  wire [2:0]  echo_index [0:1];
  wire [8:0]  echo_bin [0:1];
  wire [28:0] echo_a [0:1];
  wire [28:0] echo_b [0:1];
  wire [28:0] echo_c [0:1];
  wire [28:0] echo_floor [0:1];
  wire        echo_plateau [0:1];
  wire        chan_done [0:1];
  wire [1:0]  chan_done_chan [0:1];
  wire        busy [0:1];
  wire [15:0] extra_peaks [0:1];

  fwp_detect #(.TAPS(16)) u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .window_sel     (window_sel),
    .threshold_k    (threshold_k),
`ifdef THRESHOLD_MIN
    .threshold_min  (threshold_min),
`endif
    .y_valid        (y_valid),
    .y_data         (y_original),
    .y_bin          (y_bin),
    .y_chan         (y_chan),
    .echo_valid     (echo_valid[0]),
    .echo_chan      (echo_chan[0]),
    .echo_index     (echo_index[0]),
    .echo_bin       (echo_bin[0]),
    .echo_a         (echo_a[0]),
    .echo_b         (echo_b[0]),
    .echo_c         (echo_c[0]),
    .echo_floor     (echo_floor[0]),
    .echo_plateau   (echo_plateau[0]),
    .chan_done      (chan_done[0]),
    .chan_done_chan (chan_done_chan[0]),
    .busy           (busy[0]),
    .extra_peaks    (extra_peaks[0])
  );

  fwp_detect #(.TAPS(16)) u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .window_sel     (window_sel),
    .threshold_k    (threshold_k),
`ifdef THRESHOLD_MIN
    .threshold_min  (threshold_min),
`endif
    .y_valid        (y_valid),
    .y_data         (y_mutant),
    .y_bin          (y_bin),
    .y_chan         (y_chan),
    .echo_valid     (echo_valid[1]),
    .echo_chan      (echo_chan[1]),
    .echo_index     (echo_index[1]),
    .echo_bin       (echo_bin[1]),
    .echo_a         (echo_a[1]),
    .echo_b         (echo_b[1]),
    .echo_c         (echo_c[1]),
    .echo_floor     (echo_floor[1]),
    .echo_plateau   (echo_plateau[1]),
    .chan_done      (chan_done[1]),
    .chan_done_chan (chan_done_chan[1]),
    .busy           (busy[1]),
    .extra_peaks    (extra_peaks[1])
  );

  // reset first
  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @*
    if (!started)
      assume (!rst_n);

  // the filter's outputs, as filter_pair proves them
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
      carry_on <= y_valid && (y_bin != 9'd511);
      bin_expected <= y_bin + 9'd1;
      shifted_before <= y_shifted;
      valid_before <= {valid_before[1:0], y_valid};
    end
  end

  always @* begin
    assume (y_mutant == y_original - (y_shifted ? 29'h0080_0000 : 29'd0));
    assume (y_original[28] == y_original[27]);
    assume (y_mutant[28] == y_mutant[27]);
    if (carry_on) begin
      assume (y_valid && (y_bin == bin_expected));
      assume (y_shifted == shifted_before);
    end
    if (y_valid) begin
      assume (y_bin >= 9'd15);
      if (!carry_on)
        assume (y_bin == 9'd15);
      if (y_bin == 9'd15)
        assume (valid_before == 3'd0);
    end
  end

  // echoes, equal but for one offset of a, b, c and the floor
  wire [28:0] echo_offset = echo_a[0] - echo_a[1];

  function automatic narrow(input [28:0] value);
    narrow = (value[28] == value[27]);
  endfunction

  wire [9:0] output_facts = {
    echo_valid[0] == echo_valid[1],
    echo_chan[0] == echo_chan[1],
    echo_index[0] == echo_index[1],
    echo_bin[0] == echo_bin[1],
    chan_done[0] == chan_done[1],
    chan_done_chan[0] == chan_done_chan[1],
    busy[0] == busy[1],
    extra_peaks[0] == extra_peaks[1],
    !echo_valid[0] || (echo_plateau[0] == echo_plateau[1]),
    !echo_valid[0] || (((echo_offset == 29'd0) || (echo_offset == 29'h0080_0000)) &&
                       (echo_b[0] - echo_b[1] == echo_offset) && (echo_c[0] - echo_c[1] == echo_offset) &&
                       (echo_floor[0] - echo_floor[1] == echo_offset) &&
                       narrow(echo_a[0]) && narrow(echo_b[0]) && narrow(echo_c[0]) && narrow(echo_floor[0]) &&
                       narrow(echo_a[1]) && narrow(echo_b[1]) && narrow(echo_c[1]) && narrow(echo_floor[1]))
  };

  // whether each stage holds a shifted sample, and the shadow of the fifth stage
  reg [5:2] shifted_stage;
  reg       stage5_valid;
  reg [8:0] stage5_bin;
  reg       clocked;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted_stage <= 4'd0;
      stage5_valid <= 1'b0;
      stage5_bin <= 9'd0;
      clocked <= 1'b0;
    end else begin
      shifted_stage <= {shifted_stage[4:2], shifted_before};
      stage5_valid <= u_original.stage4_valid;
      stage5_bin <= u_original.stage4_bin;
      clocked <= 1'b1;
    end
  end

  wire [5:1] shifted_at = {shifted_stage, shifted_before};
  wire [6:1] valid_at = {1'b0, stage5_valid, u_original.stage4_valid, u_original.stage3_valid,
                         u_original.stage2_valid, u_original.stage1_valid};
  wire [8:0] bin_at [1:5];

  assign bin_at[1] = u_original.stage1_bin;
  assign bin_at[2] = u_original.stage2_bin;
  assign bin_at[3] = u_original.stage3_bin;
  assign bin_at[4] = u_original.stage4_bin;
  assign bin_at[5] = stage5_bin;

  function automatic [28:0] offset(input shifted);
    offset = shifted ? 29'h0080_0000 : 29'd0;
  endfunction

  // the window of the current channel
  reg [6:0] window_count;
  reg       shifted_floor;
  reg       shifted_held;
  reg       shifted_noise;
  reg       shifted_candidate;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= 7'd0;
      shifted_floor <= 1'b0;
      shifted_held <= 1'b0;
      shifted_noise <= 1'b0;
      shifted_candidate <= 1'b0;
    end else begin
      if (u_original.window_first) begin
        window_count <= 7'd1;
        shifted_floor <= shifted_at[1];
      end else if (u_original.window_inside) begin
        window_count <= window_count + 7'd1;
      end
      if (u_original.mean_load)
        shifted_held <= shifted_floor;
      if (u_original.threshold_load)
        shifted_noise <= shifted_held;
      if (u_original.candidate_start)
        shifted_candidate <= shifted_at[4];
    end
  end

  // stream order in the delay line
  wire [8:0] window_end = u_original.window_end;
  wire [8:0] window_size = window_end - 9'd14;
  wire [8:0] count_expected = (u_original.stage2_bin <= window_end) ? u_original.stage2_bin - 9'd14 : window_size;

  wire [23:0] stream_facts;

  genvar stage;
  generate
    for (stage = 1; stage <= 4; stage = stage + 1) begin : g_stream
      assign stream_facts[6*stage-6 +: 6] = {
        !valid_at[stage] || (bin_at[stage] >= 9'd15),
        (stage == 1) || !valid_at[stage] || (bin_at[stage] == 9'd511) ||
          (valid_at[stage-1] && (bin_at[stage-1] == bin_at[stage] + 9'd1)),
        !valid_at[stage] || (bin_at[stage] == 9'd15) ||
          (valid_at[stage+1] && (bin_at[stage+1] == bin_at[stage] - 9'd1) && (shifted_at[stage+1] == shifted_at[stage])),
        !valid_at[stage] || (bin_at[stage] != 9'd15) || (stage == 4) || !valid_at[stage+1],
        !valid_at[stage] || (bin_at[stage] != 9'd15) || (stage >= 3) || !valid_at[stage+2],
        !valid_at[stage] || (bin_at[stage] == 9'd15) || (shifted_at[stage] == shifted_floor)
      };
    end
  endgenerate

  wire [5:0] monitor_facts = {
    carry_on == (u_original.stage1_valid && (u_original.stage1_bin != 9'd511)),
    !carry_on || (bin_expected == u_original.stage1_bin + 9'd1),
    valid_before == {u_original.stage3_valid, u_original.stage2_valid, u_original.stage1_valid},
    !u_original.stage1_valid || (u_original.stage1_bin != 9'd15) || !u_original.stage4_valid,
    clocked || !u_original.pending,
    clocked || !u_mutant.pending
  };

  // samples and their differences
  wire [19:0] data_facts;

  generate
    for (stage = 1; stage <= 5; stage = stage + 1) begin : g_data
      wire [28:0] data_original = (stage == 1) ? u_original.stage1_data : (stage == 2) ? u_original.stage2_data :
                                  (stage == 3) ? u_original.stage3_data : (stage == 4) ? u_original.stage4_data :
                                  u_original.stage5_data;
      wire [28:0] data_mutant = (stage == 1) ? u_mutant.stage1_data : (stage == 2) ? u_mutant.stage2_data :
                                (stage == 3) ? u_mutant.stage3_data : (stage == 4) ? u_mutant.stage4_data :
                                u_mutant.stage5_data;

      assign data_facts[4*stage-4 +: 4] = {
        data_mutant == data_original - offset(shifted_at[stage]),
        narrow(data_original),
        narrow(data_mutant),
        1'b1
      };
    end
  endgenerate

  wire [29:0] step_offset = {1'b0, offset(shifted_at[2])} - {1'b0, offset(shifted_at[1])};

  wire [5:0] compare_facts = {
    u_mutant.stage1_step == u_original.stage1_step + step_offset,
    u_original.stage4_rise == ($signed(u_original.stage4_data) > $signed(u_original.stage5_data)),
    u_mutant.stage4_rise == ($signed(u_mutant.stage4_data) > $signed(u_mutant.stage5_data)),
    !clocked || (u_original.stage4_level == (u_original.stage4_data == u_original.stage5_data)),
    !clocked || (u_mutant.stage4_level == (u_mutant.stage4_data == u_mutant.stage5_data)),
    u_mutant.stage5_data == u_original.stage5_data - offset(shifted_at[5])
  };

  // window sums, means and threshold
  wire signed [35:0] floor_low = -$signed({1'b0, window_count, 27'd0});
  wire signed [35:0] floor_high = $signed({1'b0, window_count, 27'd0}) - $signed({29'd0, window_count});
  wire signed [35:0] floor_original = $signed(u_original.floor_sum);
  wire signed [35:0] floor_mutant = $signed(u_mutant.floor_sum);
  wire [34:0] floor_offset = shifted_floor ? {5'd0, window_count, 23'd0} : 35'd0;

  wire [14:0] window_facts = {
    window_count <= 7'd64,
    !u_original.stage2_valid || (u_original.stage2_bin < 9'd15) || (window_count == count_expected[6:0]),
    u_mutant.floor_sum == u_original.floor_sum - floor_offset,
    (floor_original >= floor_low) && (floor_original <= floor_high),
    (floor_mutant >= floor_low) && (floor_mutant <= floor_high),
    u_mutant.spread_sum == u_original.spread_sum,
    u_mutant.floor_held == u_original.floor_held - offset(shifted_held),
    narrow(u_original.floor_held) && narrow(u_mutant.floor_held),
    u_mutant.spread_held == u_original.spread_held,
    !u_original.stage3_valid || (u_original.stage3_bin != window_end) || (shifted_held == shifted_floor),
    u_mutant.noise_floor == u_original.noise_floor - offset(shifted_noise),
    narrow(u_original.noise_floor) && narrow(u_mutant.noise_floor),
    u_mutant.margin == u_original.margin,
    !u_original.armed || (shifted_noise == shifted_floor),
    !u_original.armed || !u_original.stage3_valid || (u_original.stage3_bin > window_end)
  };

  // search
  wire [13:0] search_facts = {
    u_mutant.window_code == u_original.window_code,
    u_mutant.threshold_scale == u_original.threshold_scale,
    u_mutant.armed == u_original.armed,
    !u_original.stage2_valid || (u_original.stage2_bin != 9'd15) || !u_original.armed,
    !u_original.stage3_valid || (u_original.stage3_bin != 9'd15) || !u_original.armed,
    !u_original.stage4_valid || (u_original.stage4_above == u_mutant.stage4_above),
    !u_original.stage4_valid || (u_original.stage4_bin != 9'd15) || !u_original.stage4_above,
    !u_original.stage4_valid || !u_original.stage4_above || u_original.armed,
    u_mutant.pending == u_original.pending,
    !u_original.pending || (u_original.stage4_valid && (u_original.stage4_bin != 9'd15) && u_original.armed &&
                            (shifted_candidate == shifted_noise)),
    !(u_original.pending || u_original.echo_issue) || (u_original.plateau == u_mutant.plateau),
    !u_original.echo_issue || (shifted_candidate == shifted_noise),
    u_mutant.candidate_bin == u_original.candidate_bin,
    u_mutant.candidate_chan == u_original.candidate_chan
  };

  wire [5:0] candidate_facts = {
    u_mutant.candidate_a == u_original.candidate_a - offset(shifted_candidate),
    u_mutant.candidate_b == u_original.candidate_b - offset(shifted_candidate),
    u_mutant.candidate_c == u_original.candidate_c - offset(shifted_candidate),
    narrow(u_original.candidate_a) && narrow(u_original.candidate_b) && narrow(u_original.candidate_c),
    narrow(u_mutant.candidate_a) && narrow(u_mutant.candidate_b) && narrow(u_mutant.candidate_c),
    1'b1
  };

  // minimum height of release 1.1
`ifdef THRESHOLD_MIN
  function automatic least_range(input [29:0] value);
    least_range = ($signed(value) >= -30'sd134217728) && ($signed(value) <= 30'sd135266287);
  endfunction

  wire [3:0] least_facts = {
    u_mutant.threshold_height == u_original.threshold_height,
    u_mutant.least_level == u_original.least_level - {1'b0, offset(shifted_noise)},
    least_range(u_original.least_level) && least_range(u_mutant.least_level),
    !u_original.stage4_valid || !u_original.stage4_above || (u_mutant.stage4_least == u_original.stage4_least)
  };
`else
  wire [3:0] least_facts = 4'hf;
`endif

  wire [7:0] count_facts = {
    u_mutant.peak_count == u_original.peak_count,
    u_mutant.echo_issue == u_original.echo_issue,
    u_mutant.extra_count == u_original.extra_count,
    u_mutant.finish == u_original.finish,
    u_mutant.finish_chan == u_original.finish_chan,
    u_mutant.done == u_original.done,
    u_mutant.done_chan == u_original.done_chan,
    u_mutant.stage4_valid == u_original.stage4_valid
  };

  wire [11:0] pipe_facts = {
    u_mutant.stage1_valid == u_original.stage1_valid,
    u_mutant.stage2_valid == u_original.stage2_valid,
    u_mutant.stage3_valid == u_original.stage3_valid,
    u_mutant.stage1_bin == u_original.stage1_bin,
    u_mutant.stage2_bin == u_original.stage2_bin,
    u_mutant.stage3_bin == u_original.stage3_bin,
    u_mutant.stage4_bin == u_original.stage4_bin,
    u_mutant.stage1_chan == u_original.stage1_chan,
    u_mutant.stage2_chan == u_original.stage2_chan,
    u_mutant.stage3_chan == u_original.stage3_chan,
    u_mutant.stage4_chan == u_original.stage4_chan,
    1'b1
  };

  // a group is proved in the cycle after every fact is assumed
  wire facts = &{output_facts, stream_facts, monitor_facts, data_facts, compare_facts, window_facts,
                 search_facts, candidate_facts, count_facts, pipe_facts, least_facts};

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
    (`GROUP == 0) ? {~22'd0, output_facts} :
    (`GROUP == 1) ? {~8'd0, stream_facts} :
    (`GROUP == 2) ? {~26'd0, monitor_facts} :
    (`GROUP == 3) ? {~12'd0, data_facts} :
    (`GROUP == 4) ? {~26'd0, compare_facts} :
    (`GROUP == 5) ? {~17'd0, window_facts} :
    (`GROUP == 6) ? {~18'd0, search_facts} :
    (`GROUP == 7) ? {~26'd0, candidate_facts} :
    (`GROUP == 8) ? {~24'd0, count_facts} :
    (`GROUP == 9) ? {~20'd0, pipe_facts} :
    {~28'd0, least_facts};

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_check
      always @*
        assert (group_facts[bit_index]);
    end
  endgenerate

endmodule
