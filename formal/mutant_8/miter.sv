module mutant_8_miter #(
  parameter WINDOW = 8'd127,
  parameter RATIO = 3'd4
) (
  input wire        core_clk,
  input wire        adc_clk,
  input wire        ring_clk,
  input wire        rst_n,
  input wire [1:0]  control,
  input wire        cap_wake,
  input wire        acc_wake,
  input wire        reg_wake,
  input wire        proc_wake_other,
  input wire        wr_en,
  input wire [63:0] wr_data,
  input wire        rpt_ready,
  input wire [63:0] sram_dout
);

  // unchanged copy
  wire        gold_core_clk;
  wire        gold_acc_clk;
  wire        gold_proc_clk;
  wire        gold_reg_clk;
  wire        gold_cap_clk_free;
  wire        gold_cap_clk;
  wire        gold_rpt_clk_free;
  wire        gold_tx_clk;
  wire        gold_ring_clk;
  wire        gold_core_rst_n;
  wire        gold_pipe_rst_n;
  wire        gold_cap_hard_rst_n;
  wire        gold_cap_rst_n;
  wire        gold_rpt_hard_rst_n;
  wire        gold_rpt_adc_reset;
  wire        gold_ring_rst_n;
  wire        gold_rpt_rst_n;
  wire        gold_rd_en;
  wire [63:0] gold_rd_data;
  wire        gold_empty;
  wire        gold_full;
  wire        gold_wr_wake;
  wire        gold_rd_wake;
  wire        gold_tx_wake;
  wire [7:0]  gold_rpt_data;
  wire        gold_rpt_valid;

  fwp_clock_reset u_gold_clock_reset (
    .core_clk_in    (core_clk),
    .adc_clk_in     (adc_clk),
    .ring_clk_in    (ring_clk),
    .rst_n_in       (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .core_reset     (control[0]),
    .adc_reset      (control[1]),
    .cap_wake       (cap_wake),
    .acc_wake       (acc_wake),
    .proc_wake      (proc_wake_other | gold_wr_wake),
    .reg_wake       (reg_wake),
    .tx_wake        (gold_tx_wake | gold_rd_wake),
    .core_clk       (gold_core_clk),
    .acc_clk        (gold_acc_clk),
    .proc_clk       (gold_proc_clk),
    .reg_clk        (gold_reg_clk),
    .cap_clk_free   (gold_cap_clk_free),
    .cap_clk        (gold_cap_clk),
    .rpt_clk_free   (gold_rpt_clk_free),
    .tx_clk         (gold_tx_clk),
    .ring_clk       (gold_ring_clk),
    .core_rst_n     (gold_core_rst_n),
    .pipe_rst_n     (gold_pipe_rst_n),
    .cap_hard_rst_n (gold_cap_hard_rst_n),
    .cap_rst_n      (gold_cap_rst_n),
    .rpt_hard_rst_n (gold_rpt_hard_rst_n),
    .rpt_adc_reset  (gold_rpt_adc_reset),
    .ring_rst_n     (gold_ring_rst_n)
  );

  fwp_report_fifo u_gold_fifo (
    .wr_clk_free (gold_core_clk),
    .wr_clk      (gold_proc_clk),
    .wr_rst_n    (gold_pipe_rst_n),
    .wr_en       (wr_en),
    .wr_data     (wr_data),
    .wr_full     (gold_full),
    .wr_wake     (gold_wr_wake),
    .rd_clk_free (gold_rpt_clk_free),
    .rd_clk      (gold_tx_clk),
    .rd_rst_n    (gold_rpt_rst_n),
    .rd_en       (gold_rd_en),
    .rd_data     (gold_rd_data),
    .rd_empty    (gold_empty),
    .rd_wake     (gold_rd_wake)
  );

  fwp_report_tx u_gold_tx (
    .clk_free     (gold_rpt_clk_free),
    .clk          (gold_tx_clk),
    .hard_rst_n   (gold_rpt_hard_rst_n),
    .test_mode    (1'b0),
    .adc_reset    (gold_rpt_adc_reset),
    .rst_n_out    (gold_rpt_rst_n),
    .fifo_empty   (gold_empty),
    .fifo_rd_en   (gold_rd_en),
    .fifo_rd_data (gold_rd_data),
    .rpt_ready    (rpt_ready),
    .rpt_data     (gold_rpt_data),
    .rpt_valid    (gold_rpt_valid),
    .wake         (gold_tx_wake)
  );

  // mutated copy
  wire        mutant_core_clk;
  wire        mutant_acc_clk;
  wire        mutant_proc_clk;
  wire        mutant_reg_clk;
  wire        mutant_cap_clk_free;
  wire        mutant_cap_clk;
  wire        mutant_rpt_clk_free;
  wire        mutant_tx_clk;
  wire        mutant_ring_clk;
  wire        mutant_core_rst_n;
  wire        mutant_pipe_rst_n;
  wire        mutant_cap_hard_rst_n;
  wire        mutant_cap_rst_n;
  wire        mutant_rpt_hard_rst_n;
  wire        mutant_rpt_adc_reset;
  wire        mutant_ring_rst_n;
  wire        mutant_rpt_rst_n;
  wire        mutant_rd_en;
  wire [63:0] mutant_rd_data;
  wire        mutant_empty;
  wire        mutant_full;
  wire        mutant_wr_wake;
  wire        mutant_rd_wake;
  wire        mutant_tx_wake;
  wire [7:0]  mutant_rpt_data;
  wire        mutant_rpt_valid;

  mutant_fwp_clock_reset u_mutant_clock_reset (
    .core_clk_in    (core_clk),
    .adc_clk_in     (adc_clk),
    .ring_clk_in    (ring_clk),
    .rst_n_in       (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .core_reset     (control[0]),
    .adc_reset      (control[1]),
    .cap_wake       (cap_wake),
    .acc_wake       (acc_wake),
    .proc_wake      (proc_wake_other | mutant_wr_wake),
    .reg_wake       (reg_wake),
    .tx_wake        (mutant_tx_wake | mutant_rd_wake),
    .core_clk       (mutant_core_clk),
    .acc_clk        (mutant_acc_clk),
    .proc_clk       (mutant_proc_clk),
    .reg_clk        (mutant_reg_clk),
    .cap_clk_free   (mutant_cap_clk_free),
    .cap_clk        (mutant_cap_clk),
    .rpt_clk_free   (mutant_rpt_clk_free),
    .tx_clk         (mutant_tx_clk),
    .ring_clk       (mutant_ring_clk),
    .core_rst_n     (mutant_core_rst_n),
    .pipe_rst_n     (mutant_pipe_rst_n),
    .cap_hard_rst_n (mutant_cap_hard_rst_n),
    .cap_rst_n      (mutant_cap_rst_n),
    .rpt_hard_rst_n (mutant_rpt_hard_rst_n),
    .rpt_adc_reset  (mutant_rpt_adc_reset),
    .ring_rst_n     (mutant_ring_rst_n)
  );

  fwp_report_fifo u_mutant_fifo (
    .wr_clk_free (mutant_core_clk),
    .wr_clk      (mutant_proc_clk),
    .wr_rst_n    (mutant_pipe_rst_n),
    .wr_en       (wr_en),
    .wr_data     (wr_data),
    .wr_full     (mutant_full),
    .wr_wake     (mutant_wr_wake),
    .rd_clk_free (mutant_rpt_clk_free),
    .rd_clk      (mutant_tx_clk),
    .rd_rst_n    (mutant_rpt_rst_n),
    .rd_en       (mutant_rd_en),
    .rd_data     (mutant_rd_data),
    .rd_empty    (mutant_empty),
    .rd_wake     (mutant_rd_wake)
  );

  fwp_report_tx u_mutant_tx (
    .clk_free     (mutant_rpt_clk_free),
    .clk          (mutant_tx_clk),
    .hard_rst_n   (mutant_rpt_hard_rst_n),
    .test_mode    (1'b0),
    .adc_reset    (mutant_rpt_adc_reset),
    .rst_n_out    (mutant_rpt_rst_n),
    .fifo_empty   (mutant_empty),
    .fifo_rd_en   (mutant_rd_en),
    .fifo_rd_data (mutant_rd_data),
    .rpt_ready    (rpt_ready),
    .rpt_data     (mutant_rpt_data),
    .rpt_valid    (mutant_rpt_valid),
    .wake         (mutant_tx_wake)
  );

  // macro ports, tied to the FIFO internals by the prove script
  (* keep *) wire       gold_wr_push;
  (* keep *) wire [8:0] gold_wr_binary;
  (* keep *) wire       gold_rd_pop;
  (* keep *) wire [8:0] gold_rd_binary;
  (* keep *) wire       mutant_wr_push;
  (* keep *) wire [8:0] mutant_wr_binary;
  (* keep *) wire       mutant_rd_pop;
  (* keep *) wire [8:0] mutant_rd_binary;

  // edges on the solver's global clock
  reg       first = 1'b1;
  reg       core_last = 1'b0;
  reg       adc_last = 1'b0;
  reg       gold_proc_last = 1'b0;
  reg       gold_tx_last = 1'b0;
  reg       mutant_proc_last = 1'b0;
  reg       mutant_tx_last = 1'b0;
  reg [2:0] adc_per_core = 3'd0;
  reg [7:0] since_release = 8'd0;

  wire core_rise = core_clk & ~core_last;
  wire adc_rise = adc_clk & ~adc_last;
  wire gold_write = gold_proc_clk & ~gold_proc_last & gold_wr_push;
  wire gold_read = gold_tx_clk & ~gold_tx_last & gold_rd_pop;
  wire mutant_write = mutant_proc_clk & ~mutant_proc_last & mutant_wr_push;
  wire mutant_read = mutant_tx_clk & ~mutant_tx_last & mutant_rd_pop;
  wire window = since_release != WINDOW;

  always @($global_clock) begin
    first <= 1'b0;
    core_last <= core_clk;
    adc_last <= adc_clk;
    gold_proc_last <= gold_proc_clk;
    gold_tx_last <= gold_tx_clk;
    mutant_proc_last <= mutant_proc_clk;
    mutant_tx_last <= mutant_tx_clk;
    if (core_rise)
      adc_per_core <= 3'd0;
    else if (adc_rise && adc_per_core != RATIO)
      adc_per_core <= adc_per_core + 3'd1;
    if (!rst_n)
      since_release <= 8'd0;
    else if (adc_rise && window)
      since_release <= since_release + 8'd1;
  end

  // Runs start in reset with the clocks low, so that the gate latches are
  // open and both copies hold the same enables. At most RATIO adc_clk edges
  // fall between two core_clk edges, which covers the slowest core_clk of the
  // bench (31 ns against 10 ns). In the first WINDOW adc_clk edges after rst_n
  // rises no record is written and CONTROL is still clear (frame.sv, ring.sv).
  always @* begin
    if (first)
      assume (!rst_n && !core_clk && !adc_clk && !ring_clk);
    if (adc_rise && !core_rise)
      assume (adc_per_core != RATIO);
    if (window)
      assume (!wr_en && control == 2'd0);
  end

  // pins and the outputs towards the cut logic
  wire pins_agree = gold_rpt_data == mutant_rpt_data &&
                    gold_rpt_valid == mutant_rpt_valid &&
                    gold_rpt_clk_free == mutant_rpt_clk_free;
  wire branches_agree = gold_core_clk == mutant_core_clk && gold_acc_clk == mutant_acc_clk &&
                        gold_reg_clk == mutant_reg_clk && gold_cap_clk_free == mutant_cap_clk_free &&
                        gold_cap_clk == mutant_cap_clk && gold_ring_clk == mutant_ring_clk &&
                        gold_core_rst_n == mutant_core_rst_n && gold_pipe_rst_n == mutant_pipe_rst_n &&
                        gold_cap_hard_rst_n == mutant_cap_hard_rst_n &&
                        gold_cap_rst_n == mutant_cap_rst_n && gold_ring_rst_n == mutant_ring_rst_n;
  wire macros_agree = gold_write == mutant_write && gold_read == mutant_read &&
                      (!gold_write || gold_wr_binary[7:0] == mutant_wr_binary[7:0]) &&
                      (!gold_read || gold_rd_binary[7:0] == mutant_rd_binary[7:0]);
  wire core_side_agree = window || (gold_proc_clk == mutant_proc_clk && gold_full == mutant_full);

  always @*
    assert (pins_agree && branches_agree && macros_agree && core_side_agree);

endmodule
