// SEC-DED correction

module secded_correct
  import bank_pkg::*;
(
  input  logic [CODE_W-1:0]  code,
  input  logic [CHECK_W-1:0] syndrome,
  input  logic               parity,
  output logic [DATA_W-1:0]  data,
  output logic               corrected,
  output logic               detected
);

  // classify the error
  assign corrected = parity;
  assign detected = !parity && (syndrome != '0);

  // flip the bit that the syndrome names
  always_comb begin
    for (int i = 0; i < DATA_W; i++) begin
      data[i] = code[DATA_POSITION[i]] ^ (parity && (syndrome == DATA_POSITION[i]));
    end
  end

endmodule
