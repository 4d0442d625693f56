// PLL black box

module rmc_pll (
  input  logic       ref_clk,
  input  logic [7:0] div,
  input  logic       en,
  output logic       clk_out,
  output logic       lock
);

endmodule
