module register_path (
  input  wire         core_clk_in,
  input  wire         adc_clk_in,
  input  wire         ring_clk_in,
  input  wire         rst_n_in,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire         cap_wake,
  input  wire         acc_wake,
  input  wire         proc_wake,
  input  wire         tx_wake,
  input  wire         ring_in,
  input  wire [5:0]   walk_index,
  input  wire [15:0]  frame_cycles,
  input  wire [15:0]  dropped,
  input  wire [15:0]  extra_peaks,
  input  wire [15:0]  frames,
  input  wire [15:0]  late_strobes_gray,
  output wire         ring_out,
  output wire [7:0]   shots_minus_one,
  output wire [1:0]   window_sel,
  output wire [7:0]   threshold_k,
`ifdef THRESHOLD_MIN
  output wire [15:0]  threshold_min,
`endif
  output wire [95:0]  taps,
  output wire [7:0]   walk_value,
  output wire         core_clk,
  output wire         acc_clk,
  output wire         proc_clk,
  output wire         cap_clk_free,
  output wire         cap_clk,
  output wire         rpt_clk_free,
  output wire         tx_clk,
  output wire         core_rst_n,
  output wire         pipe_rst_n,
  output wire         cap_hard_rst_n,
  output wire         cap_rst_n,
  output wire         rpt_hard_rst_n,
  output wire         rpt_adc_reset
);

  wire        reg_clk;
  wire        ring_clk;
  wire        ring_rst_n;
  wire        reg_wake;
  wire        core_reset;
  wire        adc_reset;
  wire        reg_req;
  wire        reg_write;
  wire [7:0]  reg_addr;
  wire [15:0] reg_wdata;
  wire [15:0] reg_rdata;

  fwp_clock_reset u_clock_reset (
    .core_clk_in    (core_clk_in),
    .adc_clk_in     (adc_clk_in),
    .ring_clk_in    (ring_clk_in),
    .rst_n_in       (rst_n_in),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .core_reset     (core_reset),
    .adc_reset      (adc_reset),
    .cap_wake       (cap_wake),
    .acc_wake       (acc_wake),
    .proc_wake      (proc_wake),
    .reg_wake       (reg_wake),
    .tx_wake        (tx_wake),
    .core_clk       (core_clk),
    .acc_clk        (acc_clk),
    .proc_clk       (proc_clk),
    .reg_clk        (reg_clk),
    .cap_clk_free   (cap_clk_free),
    .cap_clk        (cap_clk),
    .rpt_clk_free   (rpt_clk_free),
    .tx_clk         (tx_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .pipe_rst_n     (pipe_rst_n),
    .cap_hard_rst_n (cap_hard_rst_n),
    .cap_rst_n      (cap_rst_n),
    .rpt_hard_rst_n (rpt_hard_rst_n),
    .rpt_adc_reset  (rpt_adc_reset),
    .ring_rst_n     (ring_rst_n)
  );

  fwp_ring u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  fwp_registers #(.TAPS(12)) u_registers (
    .clk               (reg_clk),
    .clk_free          (core_clk),
    .rst_n             (core_rst_n),
    .req               (reg_req),
    .write             (reg_write),
    .addr              (reg_addr),
    .wdata             (reg_wdata),
    .rdata             (reg_rdata),
    .wake              (reg_wake),
    .core_reset        (core_reset),
    .adc_reset         (adc_reset),
    .shots_minus_one   (shots_minus_one),
    .window_sel        (window_sel),
    .threshold_k       (threshold_k),
`ifdef THRESHOLD_MIN
    .threshold_min     (threshold_min),
`endif
    .taps              (taps),
    .walk_index        (walk_index),
    .walk_value        (walk_value),
    .frame_cycles      (frame_cycles),
    .dropped           (dropped),
    .extra_peaks       (extra_peaks),
    .frames            (frames),
    .late_strobes_gray (late_strobes_gray)
  );

endmodule
