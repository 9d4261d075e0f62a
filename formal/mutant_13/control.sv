module mutant_13_control (
  input wire        core_clk,
  input wire        adc_clk,
  input wire        ring_clk,
  input wire        rst_n,
  input wire        ring_in,
  input wire [15:0] reg_rdata,
  input wire        cap_wake,
  input wire        acc_wake,
  input wire        proc_wake,
  input wire        tx_wake
);

  wire core_clk_root;
  wire reg_clk;
  wire ring_clk_root;
  wire core_rst_n;
  wire ring_rst_n;
  wire core_reset;
  wire adc_reset;
  wire reg_wake;

  fwp_clock_reset u_clock_reset (
    .core_clk_in    (core_clk),
    .adc_clk_in     (adc_clk),
    .ring_clk_in    (ring_clk),
    .rst_n_in       (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .core_reset     (core_reset),
    .adc_reset      (adc_reset),
    .cap_wake       (cap_wake),
    .acc_wake       (acc_wake),
    .proc_wake      (proc_wake),
    .reg_wake       (reg_wake),
    .tx_wake        (tx_wake),
    .core_clk       (core_clk_root),
    .acc_clk        (),
    .proc_clk       (),
    .reg_clk        (reg_clk),
    .cap_clk_free   (),
    .cap_clk        (),
    .rpt_clk_free   (),
    .tx_clk         (),
    .ring_clk       (ring_clk_root),
    .core_rst_n     (core_rst_n),
    .pipe_rst_n     (),
    .cap_hard_rst_n (),
    .cap_rst_n      (),
    .rpt_hard_rst_n (),
    .rpt_adc_reset  (),
    .ring_rst_n     (ring_rst_n)
  );

  wire        reg_req;
  wire        reg_write;
  wire [7:0]  reg_addr;
  wire [15:0] reg_wdata;

  fwp_ring u_ring (
    .ring_clk   (ring_clk_root),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (),
    .core_clk   (core_clk_root),
    .core_rst_n (core_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  fwp_registers #(.TAPS(12)) u_registers (
    .clk               (reg_clk),
    .clk_free          (core_clk_root),
    .rst_n             (core_rst_n),
    .req               (reg_req),
    .write             (reg_write),
    .addr              (reg_addr),
    .wdata             (reg_wdata),
    .rdata             (),
    .wake              (reg_wake),
    .core_reset        (core_reset),
    .adc_reset         (adc_reset),
    .shots_minus_one   (),
    .window_sel        (),
    .threshold_k       (),
    .taps              (),
    .walk_index        (6'd0),
    .walk_value        (),
    .frame_cycles      (16'd0),
    .dropped           (16'd0),
    .extra_peaks       (16'd0),
    .frames            (16'd0),
    .late_strobes_gray (16'd0)
  );

  wire first;
  wire core_rise;
  wire adc_rise;
  wire ring_rise;
  wire holds;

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
    .control    ({adc_reset, core_reset}),
    .holds      (holds)
  );

  always @*
    assert (holds);

endmodule
