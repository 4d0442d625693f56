// Remap bank way clear

module bank_clear
  import rmc_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  output logic             clearing,
  output logic [SET_W-1:0] clear_set,
  output logic             clear_done
);

  // walk every set once after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_set <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_set <= clear_set + 1'b1;
      if (clear_set == '1) begin
        clear_done <= 1'b1;
      end
    end
  end

  assign clearing = reset_n && !clear_done;

endmodule
