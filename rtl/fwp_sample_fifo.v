module fwp_sample_fifo (
  input  wire       wr_clk_free,
  input  wire       wr_clk,
  input  wire       wr_rst_n,
  input  wire       wr_en,
  input  wire [9:0] wr_data,
  output wire       wr_full,
  output wire       wr_wake,
  input  wire       rd_clk_free,
  input  wire       rd_clk,
  input  wire       rd_rst_n,
  input  wire       rd_en,
  output wire [9:0] rd_data,
  output wire       rd_empty,
  output wire       rd_wake
);

  reg  [79:0] storage;
  reg  [3:0]  wr_binary;
  reg  [3:0]  wr_gray;
  reg         wr_request;
  reg         wr_acknowledge;
  reg  [3:0]  rd_binary;
  reg  [3:0]  rd_gray;
  reg  [3:0]  wr_gray_seen;
  reg         rd_request;
  reg         rd_acknowledge;
  wire [3:0]  rd_gray_sync;
  wire [3:0]  wr_gray_sync;
  wire        rd_request_sync;
  wire        rd_acknowledge_sync;
  wire        wr_request_sync;
  wire        wr_acknowledge_sync;
  wire        wr_blocked;
  wire        wr_push;
  wire [3:0]  wr_binary_next;
  wire        rd_blocked;
  wire        rd_differ;
  wire        rd_pop;
  wire [3:0]  rd_binary_next;

  // write side
  assign wr_blocked = wr_request | wr_acknowledge | rd_request_sync | rd_acknowledge_sync;
  assign wr_full = wr_blocked | (wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]});
  assign wr_push = wr_en & ~wr_full;
  assign wr_binary_next = wr_binary + 4'd1;
  assign wr_wake = wr_blocked;

  always @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= 4'd0;
      wr_gray <= 4'd0;
    end else if (wr_blocked) begin
      wr_binary <= 4'd0;
      wr_gray <= 4'd0;
    end else if (wr_push) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ {1'b0, wr_binary_next[3:1]};
    end
  end

  // one enable an entry, with constant selects, because the mutant check's
  // Yosys netlist turns a variable select write into one that Verilator reads as zero
  integer entry;

  always @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      storage <= 80'd0;
    end else begin
      for (entry = 0; entry < 8; entry = entry + 1) begin
        if (wr_push && wr_binary[2:0] == entry) begin
          storage[10*entry +: 10] <= wr_data;
        end
      end
    end
  end

  fwp_sync #(.WIDTH(4)) u_rd_gray_sync (
    .clk   (wr_clk_free),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  fwp_sync #(.WIDTH(2)) u_rd_handshake_sync (
    .clk   (wr_clk_free),
    .rst_n (wr_rst_n),
    .d     ({rd_request, rd_acknowledge}),
    .q     ({rd_request_sync, rd_acknowledge_sync})
  );

  // write side reset handshake
  always @(posedge wr_clk_free or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_request <= 1'b1;
      wr_acknowledge <= 1'b0;
    end else begin
      if (rd_acknowledge_sync)
        wr_request <= 1'b0;
      wr_acknowledge <= rd_request_sync & (wr_acknowledge | (wr_gray == 4'd0 & rd_gray_sync == 4'd0));
    end
  end

  // read side
  fwp_sync #(.WIDTH(4)) u_wr_gray_sync (
    .clk   (rd_clk_free),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  fwp_sync #(.WIDTH(2)) u_wr_handshake_sync (
    .clk   (rd_clk_free),
    .rst_n (rd_rst_n),
    .d     ({wr_request, wr_acknowledge}),
    .q     ({wr_request_sync, wr_acknowledge_sync})
  );

  // a write pointer cleared by a write side reset changes at the same instant
  // as the request, but metastability and skew can bring it here a cycle
  // earlier; one more stage keeps the compare behind the request
  always @(posedge rd_clk_free or negedge rd_rst_n) begin
    if (!rd_rst_n)
      wr_gray_seen <= 4'd0;
    else
      wr_gray_seen <= wr_gray_sync;
  end

  assign rd_blocked = rd_request | rd_acknowledge | wr_request_sync | wr_acknowledge_sync;
  assign rd_differ = rd_gray != wr_gray_seen;
  assign rd_empty = rd_blocked | ~rd_differ;
  assign rd_pop = rd_en & ~rd_empty;
  assign rd_binary_next = rd_binary + 4'd1;
  assign rd_data = storage[10*rd_binary[2:0] +: 10];
  assign rd_wake = rd_blocked | rd_differ;

  always @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= 4'd0;
      rd_gray <= 4'd0;
    end else if (rd_blocked) begin
      rd_binary <= 4'd0;
      rd_gray <= 4'd0;
    end else if (rd_pop) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ {1'b0, rd_binary_next[3:1]};
    end
  end

  // read side reset handshake
  always @(posedge rd_clk_free or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_request <= 1'b1;
      rd_acknowledge <= 1'b0;
    end else begin
      if (wr_acknowledge_sync)
        rd_request <= 1'b0;
      rd_acknowledge <= wr_request_sync & (rd_acknowledge | (rd_gray == 4'd0 & wr_gray_seen == 4'd0));
    end
  end

endmodule
