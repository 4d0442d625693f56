// SEC-DED syndrome

module secded_syndrome
  import bank_pkg::*;
(
  input  logic [CODE_W-1:0]  code,
  output logic [CHECK_W-1:0] syndrome,
  output logic               parity
);

  // form syndrome and parity
  always_comb begin
    syndrome = '0;
    parity = ^code;
    for (int p = 1; p < CODE_W; p++) begin
      for (int k = 0; k < CHECK_W; k++) begin
        if (((p >> k) & 1) != 0) begin
          syndrome[k] = syndrome[k] ^ code[p];
        end
      end
    end
  end

endmodule
