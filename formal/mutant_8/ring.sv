module mutant_8_ring #(
  parameter WINDOW = 7'd127
) (
  input wire        core_clk,
  input wire        adc_clk,
  input wire        ring_clk,
  input wire        rst_n,
  input wire        ring_in,
  input wire [15:0] reg_rdata,
  input wire [1:0]  control,
  input wire        reg_wake,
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

  fwp_clock_reset u_clock_reset (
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

  // adc_clk edges since rst_n rose, as in miter.sv
  reg       first = 1'b1;
  reg       adc_last = 1'b0;
  reg       ring_last = 1'b0;
  reg [1:0] adc_count = 2'd0;
  reg       core_last = 1'b0;
  reg       core_seen = 1'b0;
  reg       ring_started = 1'b0;
  reg [6:0] since_release = 7'd0;

  wire adc_rise = adc_clk & ~adc_last;
  wire ring_rise = ring_clk & ~ring_last;
  wire core_rise = core_clk & ~core_last;
  wire window = since_release != WINDOW;

  always @($global_clock) begin
    first <= 1'b0;
    adc_last <= adc_clk;
    ring_last <= ring_clk;
    if (!rst_n)
      since_release <= 7'd0;
    else if (adc_rise && window)
      since_release <= since_release + 7'd1;
    if (ring_rise)
      adc_count <= 2'd0;
    else if (adc_rise && adc_count != 2'd2)
      adc_count <= adc_count + 2'd1;
    ring_started <= ring_started | ring_rise;
    core_last <= core_clk;
    core_seen <= ring_rise ? core_rise : core_seen | core_rise;
  end

  // A ring_clk period (100 ns) holds at least two adc_clk edges and one
  // core_clk edge. No register is written in the window, so every
  // configuration output keeps its reset value there.
  always @* begin
    if (first)
      assume (!rst_n && !core_clk && !adc_clk && !ring_clk);
    if (ring_rise && ring_started)
      assume ((adc_count == 2'd2 || (adc_count == 2'd1 && adc_rise)) && (core_seen || core_rise));
    assert (!window || !(reg_req && reg_write));
  end

endmodule
