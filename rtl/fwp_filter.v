module fwp_filter #(
  parameter TAPS = 16
) (
  input  wire              clk,
  input  wire              rst_n,
  input  wire [3:0]        frame_done,
  output wire              frame_take,
  output wire              frame_start,
  output wire              busy,
  output wire [3:0]        rd_en,
  output wire [7:0]        rd_addr,
  input  wire [127:0]      rd_data,
  input  wire [TAPS*8-1:0] taps,
  output wire              y_valid,
  output wire [28:0]       y_data,
  output wire [8:0]        y_bin,
  output wire [1:0]        y_chan
);

  function integer log2_ceil;
    input integer value;
    integer remaining;
    begin
      log2_ceil = 0;
      remaining = value - 1;
      while (remaining > 0) begin
        log2_ceil = log2_ceil + 1;
        remaining = remaining >> 1;
      end
    end
  endfunction

  function integer sum_width;
    input integer stage;
    begin
      sum_width = 24 + log2_ceil(TAPS - stage);
    end
  endfunction

  function integer sum_offset;
    input integer stage;
    integer index;
    begin
      sum_offset = 0;
      for (index = 0; index < stage; index = index + 1) begin
        sum_offset = sum_offset + sum_width(index);
      end
    end
  endfunction

  // multiple of the bin for one radix-8 Booth digit (-4 g[3] + 2 g[2] + g[1] + g[0]),
  // inverted when g[3] is set. the +1 that completes the negation is added with the
  // terms, which also returns the inverted zero of group 1111 to zero
  function [23:0] booth_term;
    input [3:0]  group;
    input [15:0] value;
    input [17:0] triple;
    reg   [18:0] magnitude;
    begin
      case (group)
        4'b0001, 4'b0010, 4'b1101, 4'b1110: magnitude = {3'd0, value};
        4'b0011, 4'b0100, 4'b1011, 4'b1100: magnitude = {2'd0, value, 1'b0};
        4'b0101, 4'b0110, 4'b1001, 4'b1010: magnitude = {1'b0, triple};
        4'b0111, 4'b1000: magnitude = {1'b0, value, 2'd0};
        default: magnitude = 19'd0;
      endcase
      if (group[3]) begin
        booth_term = ~{5'd0, magnitude};
      end else begin
        booth_term = {5'd0, magnitude};
      end
    end
  endfunction

  // frame start
  reg        processing;
  reg        start_pulse;
  reg        y_valid_q;
  reg [10:0] y_index;
  wire       start;
  wire       last_output;

  assign start = ~processing & (&frame_done);
  assign last_output = y_valid_q & (y_index == 11'd2047);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      processing <= 1'b0;
      start_pulse <= 1'b0;
    end else begin
      start_pulse <= start;
      if (start) begin
        processing <= 1'b1;
      end else if (last_output) begin
        processing <= 1'b0;
      end
    end
  end

  assign frame_take = start_pulse;
  assign frame_start = start_pulse;
  assign busy = processing;

  // tap copy
  reg [TAPS*8-1:0] tap_values;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_values <= {(TAPS*8){1'b0}};
    end else if (start) begin
      tap_values <= taps;
    end
  end

  // bank reads, one word every second cycle, channel 0 first
  reg       read_active;
  reg       read_gap;
  reg [9:0] read_word;
  reg [3:0] read_enable;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_gap <= 1'b0;
      read_word <= 10'd0;
      read_enable <= 4'd0;
    end else if (start) begin
      read_active <= 1'b1;
      read_gap <= 1'b1;
      read_word <= 10'd0;
      read_enable <= 4'b0001;
    end else if (read_active) begin
      read_gap <= ~read_gap;
      if (read_gap) begin
        read_enable <= 4'd0;
        read_word <= read_word + 10'd1;
        if (read_word == 10'd1023) begin
          read_active <= 1'b0;
        end
      end else begin
        read_enable <= 4'b0001 << read_word[9:8];
      end
    end
  end

  assign rd_en = read_enable;
  assign rd_addr = read_word[7:0];

  // a word reaches rd_data three edges after its read is launched and is taken as
  // two bins, low half first
  reg  [3:0]  read_delay;
  reg  [10:0] load_index;
  wire [17:0] bin_next_triple;
  reg         bin_valid;
  wire        bin_load;
  wire [15:0] bin_next;

  assign bin_load = read_delay[2] | read_delay[3];
  assign bin_next = rd_data[{load_index[10:9], load_index[0], 4'd0} +: 16];
  assign bin_next_triple = {2'b00, bin_next} + {1'b0, bin_next, 1'b0};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= 4'd0;
      load_index <= 11'd0;
      bin_valid <= 1'b0;
    end else begin
      read_delay <= {read_delay[2:0], |read_enable};
      bin_valid <= bin_load;
      if (start) begin
        load_index <= 11'd0;
      end else if (bin_load) begin
        load_index <= load_index + 11'd1;
      end
    end
  end

  // transposed form, each partial sum sized to the products it holds. every tap is
  // split into three radix-8 Booth digits and its product is the sum of three shifted
  // multiples of the bin (one to four times), with the triple formed once for all taps
  wire [sum_offset(TAPS)-1:0] sums;

  genvar k;
  generate
    for (k = 0; k < TAPS; k = k + 1) begin : g_tap
      localparam integer WIDTH = sum_width(k);
      localparam integer OFFSET = sum_offset(k);

      wire [7:0]       coefficient;
      wire [3:0]       group0;
      wire [3:0]       group1;
      wire [3:0]       group2;
      wire [23:0]      term0;
      wire [23:0]      term1;
      wire [23:0]      term2;
      wire [23:0]      negation;
      reg  [23:0]      pair_sum;
      reg  [23:0]      high_term;
      reg  [WIDTH-1:0] partial;

      // a copy of the bin for each tap, so that no register drives the Booth
      // selectors of every tap. keep stops synthesis from merging the copies
      reg [15:0] tap_bin;
      reg [17:0] tap_triple;

      (* keep *)
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          tap_bin <= 16'd0;
          tap_triple <= 18'd0;
        end else begin
          tap_bin <= bin_next;
          tap_triple <= bin_next_triple;
        end
      end

      assign coefficient = tap_values[8*k +: 8];

      // product
      assign group0 = {coefficient[2:0], 1'b0};
      assign group1 = coefficient[5:2];
      assign group2 = {coefficient[7], coefficient[7:5]};
      assign term0 = booth_term(group0, tap_bin, tap_triple);
      assign term1 = booth_term(group1, tap_bin, tap_triple) << 3;
      assign term2 = booth_term(group2, tap_bin, tap_triple) << 6;
      assign negation = {17'd0, group2[3], 2'd0, group1[3], 2'd0, group0[3]};

      // the third term is registered apart and joins in the partial sum's cycle,
      // which takes the last add off the multiplier's path. Both halves fit 24-bit
      // two's complement on their own (the top digit of a signed tap lies in -2..2),
      // so they are sign-extended separately and added with the partial sum as three
      // operands
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pair_sum <= 24'd0;
          high_term <= 24'd0;
        end else begin
          pair_sum <= term0 + term1 + negation;
          high_term <= term2;
        end
      end

      // partial sum

      if (k == TAPS - 1) begin : g_end
        always @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            partial <= {WIDTH{1'b0}};
          end else begin
            partial <= pair_sum + high_term;
          end
        end
      end else begin : g_add
        localparam integer NEXT_WIDTH = sum_width(k + 1);
        localparam integer NEXT_OFFSET = sum_offset(k + 1);

        wire [WIDTH-1:0] pair_wide;
        wire [WIDTH-1:0] high_wide;
        wire [WIDTH-1:0] next_sum;

        assign pair_wide = {{(WIDTH-24){pair_sum[23]}}, pair_sum};
        assign high_wide = {{(WIDTH-24){high_term[23]}}, high_term};

        if (NEXT_WIDTH < WIDTH) begin : g_extend
          assign next_sum = {sums[NEXT_OFFSET+NEXT_WIDTH-1], sums[NEXT_OFFSET +: NEXT_WIDTH]};
        end else begin : g_same
          assign next_sum = sums[NEXT_OFFSET +: NEXT_WIDTH];
        end

        always @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            partial <= {WIDTH{1'b0}};
          end else begin
            partial <= pair_wide + high_wide + next_sum;
          end
        end
      end

      assign sums[OFFSET +: WIDTH] = partial;
    end
  endgenerate

  // output
  localparam integer OUT_WIDTH = sum_width(0);
  localparam integer FIRST_VALID = TAPS - 1;

  wire [28:0] y_sum;

  generate
    if (OUT_WIDTH < 29) begin : g_out_extend
      assign y_sum = {{(29-OUT_WIDTH){sums[OUT_WIDTH-1]}}, sums[OUT_WIDTH-1:0]};
    end else begin : g_out_full
      assign y_sum = sums[28:0];
    end
  endgenerate

  reg         product_valid;
  wire [10:0] y_next;

  assign y_next = y_index + 11'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      y_valid_q <= 1'b0;
      y_index <= 11'd0;
    end else begin
      product_valid <= bin_valid;
      y_valid_q <= product_valid & (y_next[8:0] >= FIRST_VALID[8:0]);
      if (start) begin
        y_index <= 11'h7ff;
      end else if (product_valid) begin
        y_index <= y_next;
      end
    end
  end

  assign y_valid = y_valid_q;
  assign y_data = y_sum;
  assign y_bin = y_index[8:0];
  assign y_chan = y_index[10:9];

endmodule
