module timeline_rules #(
  parameter ASSUME = 0
) (
  input  wire        clk,
  input  wire        pipe_rst_n,
  input  wire [3:0]  acc_frame_done,
  input  wire        processing,
  input  wire        start_pulse,
  input  wire        read_active,
  input  wire        read_gap,
  input  wire [9:0]  read_word,
  input  wire [3:0]  read_enable,
  input  wire [3:0]  read_delay,
  input  wire [10:0] load_index,
  input  wire        bin_valid,
  input  wire        partial_valid,
  input  wire        product_valid,
  input  wire        y_valid,
  input  wire [10:0] y_index,
  input  wire [3:0]  stage_valid,
  input  wire [35:0] stage_bin,
  input  wire [7:0]  stage_chan,
  input  wire        finish,
  input  wire [1:0]  finish_chan,
  input  wire        done,
  input  wire [1:0]  done_chan,
  input  wire        echo_issue,
  input  wire        frame_open,
  input  wire        search_done,
  input  wire        entry_valid,
  input  wire [5:0]  valid_chain,
  input  wire        record_valid,
  output reg  [11:0] since_start
);

  // core cycles since the filter last started, zero until it does
  wire start = !processing && (&acc_frame_done);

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
  wire        detection_active = (|stage_valid) || echo_issue || finish || done;

  wire [50:0] rule;

  // idle after reset
  assign rule[0] = started ||
                   (!processing && !start_pulse && !read_active && !read_gap && read_word == 10'd0 &&
                    read_enable == 4'd0 && read_delay == 4'd0 && load_index == 11'd0 && !bin_valid &&
                    !partial_valid && !product_valid && !y_valid && y_index == 11'd0 && stage_valid == 4'd0 &&
                    !finish && !done && !echo_issue && !frame_open && !search_done && !entry_valid &&
                    valid_chain == 6'd0 && !record_valid);

  // filter schedule
  assign rule[1] = !started || processing == (m <= 12'd2054 + F);
  assign rule[2] = !started || start_pulse == (m == 12'd1);
  assign rule[3] = !started || read_active == (m <= 12'd2047);
  assign rule[4] = !started || read_gap == (m <= 12'd2048 && m[0]);
  assign rule[5] = !started || read_word == ((m <= 12'd2047) ? m[10:1] : 10'd0);
  assign rule[6] = !started || read_enable == ((m <= 12'd2047 && m[0]) ? (4'b0001 << m[10:9]) : 4'd0);
  assign rule[7] = !started || read_delay[0] == (m >= 12'd2 && m <= 12'd2048 && !m[0]);
  assign rule[8] = !started || read_delay[1] == (m >= 12'd3 && m <= 12'd2049 && m[0]);
  assign rule[9] = !started || read_delay[2] == (m >= 12'd4 && m <= 12'd2050 && !m[0]);
  assign rule[10] = !started || read_delay[3] == (m >= 12'd5 && m <= 12'd2051 && m[0]);
  assign rule[11] = !started || load_index == ((m >= 12'd5 && m <= 12'd2051) ? m4[10:0] : 11'd0);
  assign rule[12] = !started || bin_valid == (m >= 12'd5 && m <= 12'd2052);
  assign rule[13] = !started || product_valid == (m >= 12'd6 + F && m <= 12'd2053 + F);
  assign rule[14] = !started || y_index == ((m >= 12'd7 + F && m <= 12'd2054 + F) ? m7[10:0] : 11'h7ff);
  assign rule[15] = !started || y_valid == (m >= 12'd7 + F && m <= 12'd2054 + F && m7[8:0] >= 9'd11);

  // detection delay line and channel ends
  assign rule[16] = !started || stage_valid[0] == (m >= 12'd8 + F && m <= 12'd2055 + F && m8[8:0] >= 9'd11);
  assign rule[17] = !started || stage_valid[1] == (m >= 12'd9 + F && m <= 12'd2056 + F && m9[8:0] >= 9'd11);
  assign rule[18] = !started || stage_valid[2] == (m >= 12'd10 + F && m <= 12'd2057 + F && m10[8:0] >= 9'd11);
  assign rule[19] = !started || stage_valid[3] == (m >= 12'd11 + F && m <= 12'd2058 + F && m11[8:0] >= 9'd11);
  assign rule[20] = !started || m < 12'd8 + F || (stage_bin[8:0] == ((m <= 12'd2055 + F) ? m8[8:0] : 9'd511) && stage_chan[1:0] == ((m <= 12'd2055 + F) ? m8[10:9] : 2'd3));
  assign rule[21] = !started || m < 12'd9 + F || (stage_bin[17:9] == ((m <= 12'd2056 + F) ? m9[8:0] : 9'd511) && stage_chan[3:2] == ((m <= 12'd2056 + F) ? m9[10:9] : 2'd3));
  assign rule[22] = !started || m < 12'd10 + F || (stage_bin[26:18] == ((m <= 12'd2057 + F) ? m10[8:0] : 9'd511) && stage_chan[5:4] == ((m <= 12'd2057 + F) ? m10[10:9] : 2'd3));
  assign rule[23] = !started || m < 12'd11 + F || (stage_bin[35:27] == ((m <= 12'd2058 + F) ? m11[8:0] : 9'd511) && stage_chan[7:6] == ((m <= 12'd2058 + F) ? m11[10:9] : 2'd3));
  assign rule[24] = !started || finish == (m >= 12'd12 + F && m <= 12'd2059 + F && m12[8:0] == 9'd511);
  assign rule[25] = !started || m < 12'd12 + F || finish_chan == ((m <= 12'd2059 + F) ? m12[10:9] : 2'd3);
  assign rule[26] = !started || done == (m >= 12'd13 + F && m <= 12'd2060 + F && m13[8:0] == 9'd511);
  assign rule[27] = !started || m < 12'd13 + F || done_chan == ((m <= 12'd2060 + F) ? m13[10:9] : 2'd3);
  assign rule[28] = !started || !echo_issue || (m >= 12'd12 + F && m <= 12'd2059 + F);

  // refinement pipeline and frame
  assign rule[29] = !started || !valid_chain[0] || (m >= 12'd13 + R && m <= 12'd2060 + R);
  assign rule[30] = !started || !valid_chain[1] || (m >= 12'd14 + R && m <= 12'd2061 + R);
  assign rule[31] = !started || !valid_chain[2] || (m >= 12'd15 + R && m <= 12'd2062 + R);
  assign rule[32] = !started || !valid_chain[3] || (m >= 12'd16 + R && m <= 12'd2063 + R);
  assign rule[33] = !started || !valid_chain[4] || (m >= 12'd17 + R && m <= 12'd2064 + R);
  assign rule[34] = !started || !valid_chain[5] || (m >= 12'd18 + R && m <= 12'd2065 + R);
  assign rule[35] = !started || !record_valid || (m >= 12'd19 + R && m <= 12'd2066 + R);
  assign rule[36] = !started || !(m >= 12'd2 && m <= 12'd2061 + F) || frame_open;
  assign rule[37] = !started || !frame_open || (m >= 12'd2 && m <= 12'd2067 + R);
  assign rule[38] = !started || !search_done || (frame_open && m >= 12'd2061 + F);
  assign rule[39] = !started || !(frame_open && m >= 12'd2061 + F) || search_done;

  // every wake term of detection and refinement lies inside the open frame
  assign rule[40] = !detection_active || frame_open;
  assign rule[41] = !(entry_valid || (|valid_chain) || record_valid) || frame_open;
  assign rule[42] = !search_done || frame_open;
  assign rule[43] = !(done && done_chan == 2'd3) || frame_open;
  assign rule[44] = !record_valid || frame_open;
  assign rule[45] = !frame_open || started;
  assign rule[46] = !(processing || frame_open) || (started && m <= 12'd2067 + R);

  // the delay line settles on the last bin once a frame is through, and on zero after reset
  assign rule[47] = !started || m <= 12'd2060 + F ||
                    (stage_bin == {4{9'd511}} && stage_chan == 8'hff && finish_chan == 2'd3 && done_chan == 2'd3);
  assign rule[48] = started || (stage_bin == 36'd0 && stage_chan == 8'd0 && finish_chan == 2'd0 && done_chan == 2'd0);

  // stages of speed grade 160, always clear on the older RTL
  assign rule[49] = !started || partial_valid == (F != 12'd0 && m >= 12'd6 && m <= 12'd2053);
  assign rule[50] = !started || !entry_valid || (R != F && m >= 12'd13 + F && m <= 12'd2060 + F);

  genvar index;
  generate
    for (index = 0; index < 51; index = index + 1) begin : g_rule
      if (ASSUME) begin : g_assume
        always @*
          assume (rule[index]);
      end else begin : g_assert
        always @*
          assert (rule[index]);
      end
    end
  endgenerate

endmodule
