// The logic that ECO 1 adds to the routed database of release 1.0.1. Every
// input is the output of a register of that database, or the old next value
// of read_hold, and the register names match those of the patched RTL. The
// two joins into the old logic are kit cells, so that each stays one gate
// that can be placed beside its register.
module threshold_min_logic #(
  parameter TAPS = 12
) (
  input  wire        core_clk,
  input  wire        reg_clk,
  input  wire        proc_clk,
  input  wire        core_rst_n,
  input  wire        pipe_rst_n,

  // ring, core side
  input  wire [1:0]  settle_count,
  input  wire        request_sync,
  input  wire        request_seen,
  input  wire [15:8] data,
  input  wire        core_req,
  input  wire        core_write,
  input  wire [7:0]  core_addr,
  input  wire [7:0]  core_wdata_low,
  input  wire [15:0] read_hold_next,
  output wire [15:0] read_hold_patched,

  // detection
  input  wire        y_valid,
  input  wire [8:0]  y_bin,
  input  wire [1:0]  window_code,
  input  wire        stage3_valid,
  input  wire [8:0]  stage3_bin,
  input  wire [28:0] floor_held,
  input  wire [3:0]  noise_floor_low,
  input  wire [28:0] stage3_data,
  input  wire        stage4_above,
  output wire        stage4_clear
);

  localparam [8:0] FIRST_BIN = TAPS[8:0] - 9'd1;
  localparam [8:0] WINDOW_END_16 = TAPS[8:0] + 9'd14;
  localparam [8:0] WINDOW_END_32 = TAPS[8:0] + 9'd30;
  localparam [8:0] WINDOW_END_64 = TAPS[8:0] + 9'd62;

  // upper write data byte, which release 1.0.1 left out
  wire new_request = (&settle_count) & (request_sync ^ request_seen);

  reg [15:8] core_wdata;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      core_wdata <= 8'd0;
    else if (new_request)
      core_wdata <= data;
  end

  // THRESHOLD_MIN
  wire select_minimum = (core_addr == 8'h05);

  reg [15:0] minimum;

  always @(posedge reg_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      minimum <= 16'd0;
    else if (core_req && core_write && select_minimum)
      minimum <= {core_wdata, core_wdata_low};
  end

  // Release 1.0.1 reads 0x05 as zero, so the read-back is added to the
  // read register's next value with an OR.
  wire read_minimum = core_req && !core_write && select_minimum;

  wire [15:0] read_term = {16{read_minimum}} & minimum;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : g_read_join
      sg13g2_or2_2 u_join (
        .A (read_hold_next[bit_index]),
        .B (read_term[bit_index]),
        .X (read_hold_patched[bit_index])
      );
    end
  endgenerate

  // M and F + 16 M
  wire channel_start = y_valid && (y_bin == FIRST_BIN);

  reg [15:0] threshold_height;

  always @(posedge proc_clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n)
      threshold_height <= 16'd0;
    else if (channel_start)
      threshold_height <= minimum;
  end

  reg [8:0] window_end;

  always @(*) begin
    if (window_code == 2'd0)
      window_end = WINDOW_END_16;
    else if (window_code == 2'd1)
      window_end = WINDOW_END_32;
    else
      window_end = WINDOW_END_64;
  end

  wire threshold_load = stage3_valid && (stage3_bin == window_end);

  // the low four bits of F + 16 M are those of the noise floor register
  reg [29:4] least_level;

  always @(posedge proc_clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n)
      least_level <= 26'd0;
    else if (threshold_load)
      least_level <= {floor_held[28], floor_held[28:4]} + {10'd0, threshold_height};
  end

  // a bin above both heights: stage4_above from the old test, stage4_least beside it
  wire above_least = $signed({stage3_data[28], stage3_data}) > $signed({least_level, noise_floor_low});

  reg stage4_least;

  always @(posedge proc_clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n)
      stage4_least <= 1'b0;
    else
      stage4_least <= above_least;
  end

  sg13g2_and2_2 u_clear_join (
    .A (stage4_above),
    .B (stage4_least),
    .X (stage4_clear)
  );

endmodule
