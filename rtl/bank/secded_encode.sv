// SEC-DED encoder

module secded_encode
  import bank_pkg::*;
(
  input  logic [DATA_W-1:0] data,
  output logic [CODE_W-1:0] code
);

  // Fold each data bit straight into the overall parity instead of taking the parity of the check bits, to keep the tree one level deep.
  always_comb begin
    int position;
    int weight;
    code = '0;
    for (int i = 0; i < DATA_W; i++) begin
      position = int'(DATA_POSITION[i]);
      weight = 0;
      code[position] = data[i];
      for (int k = 0; k < CHECK_W; k++) begin
        if (((position >> k) & 1) != 0) begin
          code[1 << k] = code[1 << k] ^ data[i];
          weight++;
        end
      end
      if ((weight & 1) == 0) begin
        code[0] = code[0] ^ data[i];
      end
    end
  end

endmodule
