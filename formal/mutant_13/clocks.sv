module mutant_13_clocks (
  input  wire core_clk,
  input  wire adc_clk,
  input  wire ring_clk,
  input  wire rst_n,
  output wire first,
  output wire core_rise,
  output wire adc_rise,
  output wire ring_rise
);

  reg first_step = 1'b1;
  reg core_last = 1'b0;
  reg adc_last = 1'b0;
  reg ring_last = 1'b0;
  reg core_seen = 1'b0;
  reg adc_seen = 1'b0;
  reg ring_started = 1'b0;

  assign first = first_step;
  assign core_rise = core_clk & ~core_last;
  assign adc_rise = adc_clk & ~adc_last;
  assign ring_rise = ring_clk & ~ring_last;

  always @($global_clock) begin
    first_step <= 1'b0;
    core_last <= core_clk;
    adc_last <= adc_clk;
    ring_last <= ring_clk;
    core_seen <= ring_rise ? core_rise : core_seen | core_rise;
    adc_seen <= ring_rise ? adc_rise : adc_seen | adc_rise;
    ring_started <= ring_started | ring_rise;
  end

  // Every run starts in reset. A ring_clk period (100 ns) holds an edge of
  // core_clk and of adc_clk even at the slowest bench settings.
  always @* begin
    if (first_step)
      assume (!rst_n);
    if (ring_rise && ring_started)
      assume ((core_seen | core_rise) & (adc_seen | adc_rise));
  end

endmodule

module mutant_13_control_rule #(
  parameter SPACING = 12
) (
  input  wire       first,
  input  wire       core_rise,
  input  wire       ring_rise,
  input  wire       core_rst_n,
  input  wire [1:0] control,
  output wire       holds
);

  reg [1:0] control_last = 2'd0;
  reg [3:0] ring_count = SPACING;

  wire changed = control != control_last;

  always @($global_clock) begin
    control_last <= control;
    if (changed)
      ring_count <= 4'd0;
    else if (ring_rise && ring_count != SPACING)
      ring_count <= ring_count + 4'd1;
  end

  // CONTROL is clear in reset, and otherwise changes on a core_clk edge at
  // least SPACING ring_clk edges after its last change
  assign holds = first ||
                 ((core_rst_n || control == 2'd0) &&
                  (!changed || !core_rst_n || (core_rise && ring_count == SPACING)));

endmodule
