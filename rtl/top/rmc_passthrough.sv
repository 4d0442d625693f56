// Fabric pass-through

module rmc_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fab_in_valid,
  input  logic [287:0] fab_in_data,
  output logic         fab_out_valid,
  output logic [287:0] fab_out_data
);

  logic         stage_valid;
  logic [287:0] stage_data;

  // Move the valid through two stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      fab_out_valid <= 1'b0;
    end else begin
      stage_valid <= fab_in_valid;
      fab_out_valid <= stage_valid;
    end
  end

  // Move the data without reset
  always_ff @(posedge clk) begin
    stage_data <= fab_in_data;
    fab_out_data <= stage_data;
  end

endmodule
