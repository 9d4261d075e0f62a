module fwp_report_tx (
  input  wire        clk_free,
  input  wire        clk,
  input  wire        hard_rst_n,
  input  wire        test_mode,
  input  wire        adc_reset,
  output wire        rst_n_out,
  input  wire        fifo_empty,
  output wire        fifo_rd_en,
  input  wire [63:0] fifo_rd_data,
  input  wire        rpt_ready,
  output wire [7:0]  rpt_data,
  output wire        rpt_valid,
  output wire        wake
);

  reg         report_run;
  reg  [7:0]  byte_out;
  reg         byte_valid;
  reg  [7:0]  skid_byte;
  reg         skid_valid;
  reg  [7:0]  next_byte;
  reg         next_valid;
  reg  [55:0] record;
  reg  [2:0]  record_left;
  reg  [63:0] prefetch;
  reg         prefetch_valid;
  reg         read_pending;
  wire        bytes_left;
  wire        next_taken;
  wire        load_next;
  wire        starting;
  wire        offer;
  wire [7:0]  offer_byte;
  wire [7:0]  byte_if_ready;
  wire [7:0]  byte_if_stalled;
  wire        in_record;
  wire        ready;

  // report reset, asserted only while no record is in progress
  assign in_record = byte_valid | skid_valid | next_valid | bytes_left;

  always @(posedge clk_free or negedge hard_rst_n) begin
    if (!hard_rst_n)
      report_run <= 1'b0;
    else
      report_run <= ~adc_reset | in_record;
  end

  assign rst_n_out = test_mode ? hard_rst_n : report_run;

  // record bytes into the next byte register
  // byte 0 comes straight from the prefetch register; a new record starts
  // only while the adc soft reset is low
  assign bytes_left = record_left != 3'd0;
  assign next_taken = next_valid & ~skid_valid;
  assign load_next = (~next_valid | next_taken) & (bytes_left | (prefetch_valid & ~adc_reset));
  assign starting = load_next & ~bytes_left;

  always @(posedge clk or negedge rst_n_out) begin
    if (!rst_n_out) begin
      next_byte <= 8'd0;
      next_valid <= 1'b0;
      record <= 56'd0;
      record_left <= 3'd0;
    end else begin
      next_valid <= load_next | (next_valid & ~next_taken);
      if (load_next) begin
        next_byte <= bytes_left ? record[7:0] : prefetch[7:0];
        record <= bytes_left ? {8'd0, record[55:8]} : prefetch[63:8];
        record_left <= bytes_left ? record_left - 3'd1 : 3'd7;
      end
    end
  end

  // prefetch of the next record; the macro output is registered on the edge after the read
  always @(posedge clk or negedge rst_n_out) begin
    if (!rst_n_out) begin
      prefetch <= 64'd0;
      prefetch_valid <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (read_pending)
        prefetch <= fifo_rd_data;
      prefetch_valid <= read_pending | (prefetch_valid & ~starting);
      read_pending <= fifo_rd_en;
    end
  end

  assign fifo_rd_en = ~fifo_empty & ~prefetch_valid & ~read_pending;

  // skid and pad registers
  // rpt_ready reaches only these three registers, each through one select
  // between values taken from registers, to hold the 3.0 ns input budget.
  // In test mode the bus counts as ready. The tester drives rpt_ready from
  // 0 ns after the core_clk pad edge, while the report tree clocks these
  // registers about 2.8 ns later, and the delay that hold would need there
  // exceeds the functional setup slack of the same path.
  assign ready = rpt_ready | test_mode;
  assign offer = skid_valid | next_valid;
  assign offer_byte = skid_valid ? skid_byte : next_byte;
  assign byte_if_ready = offer ? offer_byte : byte_out;
  assign byte_if_stalled = byte_valid ? byte_out : byte_if_ready;

  always @(posedge clk or negedge rst_n_out) begin
    if (!rst_n_out) begin
      byte_out <= 8'd0;
      byte_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      byte_out <= ready ? byte_if_ready : byte_if_stalled;
      byte_valid <= ready ? offer : byte_valid | offer;
      skid_valid <= ready ? 1'b0 : byte_valid & offer;
    end
  end

  always @(posedge clk or negedge rst_n_out) begin
    if (!rst_n_out)
      skid_byte <= 8'd0;
    else if (!skid_valid)
      skid_byte <= next_byte;
  end

  assign rpt_data = byte_out;
  assign rpt_valid = byte_valid;
  assign wake = in_record | prefetch_valid | read_pending | ~rst_n_out;

endmodule
