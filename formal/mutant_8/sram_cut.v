module fwp_sram_2p (
  input  wire        a_clk,
  input  wire        a_men,
  input  wire        a_wen,
  input  wire        a_ren,
  input  wire [7:0]  a_addr,
  input  wire [31:0] a_din,
  output wire [31:0] a_dout,
  input  wire        b_clk,
  input  wire        b_men,
  input  wire        b_wen,
  input  wire        b_ren,
  input  wire [7:0]  b_addr,
  input  wire [31:0] b_din,
  output wire [31:0] b_dout
);

  // The outputs are left undriven. The prove script ties the read data of
  // both copies to one free input after flattening.

endmodule
