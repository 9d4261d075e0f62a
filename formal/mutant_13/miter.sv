module mutant_13_miter (
  input wire        core_clk,
  input wire        adc_clk,
  input wire        ring_clk,
  input wire        rst_n,
  input wire [1:0]  control,
  input wire        cap_wake_other,
  input wire        acc_wake_other,
  input wire        proc_wake_other,
  input wire        tx_wake_other,
  input wire        wr_en,
  input wire [9:0]  wr_data,
  input wire        rd_en
);

  // clocks and resets as on the die
  wire core_clk_root;
  wire acc_clk;
  wire cap_clk_free;
  wire cap_clk;
  wire core_rst_n;
  wire pipe_rst_n;
  wire cap_rst_n;
  wire gold_wr_wake;
  wire gold_rd_wake;

  fwp_clock_reset u_clock_reset (
    .core_clk_in    (core_clk),
    .adc_clk_in     (adc_clk),
    .ring_clk_in    (ring_clk),
    .rst_n_in       (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .core_reset     (control[0]),
    .adc_reset      (control[1]),
    .cap_wake       (cap_wake_other | gold_wr_wake),
    .acc_wake       (acc_wake_other | gold_rd_wake),
    .proc_wake      (proc_wake_other),
    .reg_wake       (1'b0),
    .tx_wake        (tx_wake_other),
    .core_clk       (core_clk_root),
    .acc_clk        (acc_clk),
    .proc_clk       (),
    .reg_clk        (),
    .cap_clk_free   (cap_clk_free),
    .cap_clk        (cap_clk),
    .rpt_clk_free   (),
    .tx_clk         (),
    .ring_clk       (),
    .core_rst_n     (core_rst_n),
    .pipe_rst_n     (pipe_rst_n),
    .cap_hard_rst_n (),
    .cap_rst_n      (cap_rst_n),
    .rpt_hard_rst_n (),
    .rpt_adc_reset  (),
    .ring_rst_n     ()
  );

  // channel 0 sample FIFO, unchanged and mutated
  wire       gold_wr_full;
  wire [9:0] gold_rd_data;
  wire       gold_rd_empty;
  wire       mutant_wr_full;
  wire       mutant_wr_wake;
  wire [9:0] mutant_rd_data;
  wire       mutant_rd_empty;
  wire       mutant_rd_wake;

  fwp_sample_fifo u_gold (
    .wr_clk_free (cap_clk_free),
    .wr_clk      (cap_clk),
    .wr_rst_n    (cap_rst_n),
    .wr_en       (wr_en),
    .wr_data     (wr_data),
    .wr_full     (gold_wr_full),
    .wr_wake     (gold_wr_wake),
    .rd_clk_free (core_clk_root),
    .rd_clk      (acc_clk),
    .rd_rst_n    (pipe_rst_n),
    .rd_en       (rd_en),
    .rd_data     (gold_rd_data),
    .rd_empty    (gold_rd_empty),
    .rd_wake     (gold_rd_wake)
  );

  mutant_fwp_sample_fifo u_mutant (
    .wr_clk_free (cap_clk_free),
    .wr_clk      (cap_clk),
    .wr_rst_n    (cap_rst_n),
    .wr_en       (wr_en),
    .wr_data     (wr_data),
    .wr_full     (mutant_wr_full),
    .wr_wake     (mutant_wr_wake),
    .rd_clk_free (core_clk_root),
    .rd_clk      (acc_clk),
    .rd_rst_n    (pipe_rst_n),
    .rd_en       (rd_en),
    .rd_data     (mutant_rd_data),
    .rd_empty    (mutant_rd_empty),
    .rd_wake     (mutant_rd_wake)
  );

  // CONTROL as the ring and register file can change it, proved by control.sv
  wire first;
  wire core_rise;
  wire adc_rise;
  wire ring_rise;
  wire control_holds;

  mutant_13_clocks u_clocks (
    .core_clk  (core_clk),
    .adc_clk   (adc_clk),
    .ring_clk  (ring_clk),
    .rst_n     (rst_n),
    .first     (first),
    .core_rise (core_rise),
    .adc_rise  (adc_rise),
    .ring_rise (ring_rise)
  );

  mutant_13_control_rule u_rule (
    .first      (first),
    .core_rise  (core_rise),
    .ring_rise  (ring_rise),
    .core_rst_n (core_rst_n),
    .control    (control),
    .holds      (control_holds)
  );

  always @*
    assume (control_holds);

  // The first proof leaves the entry array out and holds the pointer logic
  // that writes and reads it equal. The second assumes that result and
  // compares the array itself, so rd_data agrees as well. The prove script
  // ties the probes to the FIFO internals.
  (* keep *) wire        gold_wr_push;
  (* keep *) wire        mutant_wr_push;
  (* keep *) wire [3:0]  gold_wr_binary;
  (* keep *) wire [3:0]  mutant_wr_binary;
  (* keep *) wire [3:0]  gold_rd_binary;
  (* keep *) wire [3:0]  mutant_rd_binary;
  (* keep *) wire [79:0] gold_storage;
  (* keep *) wire [79:0] mutant_storage;

  wire pointers_agree = gold_wr_full == mutant_wr_full &&
                        gold_wr_wake == mutant_wr_wake &&
                        gold_rd_empty == mutant_rd_empty &&
                        gold_rd_wake == mutant_rd_wake &&
                        gold_wr_push == mutant_wr_push &&
                        gold_wr_binary == mutant_wr_binary &&
                        gold_rd_binary == mutant_rd_binary;

`ifdef COMPARE_STORAGE
  always @* begin
    assume (pointers_agree);
    assert (gold_storage == mutant_storage);
    assert (gold_rd_data == mutant_rd_data);
  end
`else
  always @*
    assert (pointers_agree);
`endif

endmodule
