// CSR PLL registers

module rmc_csr_pll (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       req,
  input  logic       req_write,
  input  logic       req_select,
  input  logic [7:0] req_wdata,
  input  logic       req_wstrb,
  output logic       ack,
  output logic [7:0] ack_rdata,
  output logic [7:0] pll_div,
  output logic       pll_en
);

  logic req_sync;
  logic start;

  sync_bits u_sync_request (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  assign start = req_sync && !ack;

  // Serve a request and return to zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
      pll_div <= 8'd10;
      pll_en <= 1'b1;
    end else if (start) begin
      ack <= 1'b1;
      if (req_write && req_wstrb && req_select) begin
        pll_en <= req_wdata[0];
      end
      if (req_write && req_wstrb && !req_select) begin
        pll_div <= req_wdata;
      end
    end else if (ack && !req_sync) begin
      ack <= 1'b0;
    end
  end

  // Hold the read data
  always_ff @(posedge clk) begin
    if (rst_n && start) begin
      ack_rdata <= req_select ? {7'd0, pll_en} : pll_div;
    end
  end

endmodule
