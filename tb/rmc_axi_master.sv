// AXI4-Lite master
`include "tb/rmc_scoreboard.sv"
module rmc_axi_master
  import rmc_scoreboard::*;
(
  input  logic        aclk,
  input  logic        aresetn,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  int timeout_cycles = 4000;
  int transfers = 0;

  initial begin
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
    awaddr = '0;
    wdata = '0;
    wstrb = '0;
    araddr = '0;
  end

  // Nothing may be accepted or answered while the port is in reset
  always @(negedge aclk)
    if (axi_reset_acted && !aresetn && (awready || wready || arready || bvalid || rvalid))
      error($sformatf("AXI port active in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                      awready, wready, arready, bvalid, rvalid));

  // Write, with completed 0 when axi_aresetn dropped the transfer
  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output logic [1:0] resp, output bit completed);
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    int waited;
    @(negedge aclk);
    awaddr = addr;
    wdata = data;
    wstrb = strb;
    awvalid = 1'b1;
    wvalid = 1'b1;
    bready = 1'b1;
    aw_done = 0;
    w_done = 0;
    completed = 0;
    resp = 2'bxx;
    waited = 0;
    forever begin
      aw_fire = awvalid && awready;
      w_fire = wvalid && wready;
      if (aw_done && w_done && bvalid) begin
        resp = bresp;
        completed = 1;
        @(negedge aclk);
        break;
      end
      @(negedge aclk);
      if (aw_fire) begin
        awvalid = 1'b0;
        aw_done = 1;
      end
      if (w_fire) begin
        wvalid = 1'b0;
        w_done = 1;
      end
      if (!aresetn)
        break;
      waited++;
      if (waited > timeout_cycles) begin
        error($sformatf("AXI write to %h got no response in %0d cycles", addr, timeout_cycles));
        break;
      end
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    transfers++;
  endtask

  // Read, with completed 0 when axi_aresetn dropped the transfer
  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp, output bit completed);
    bit ar_done;
    bit ar_fire;
    int waited;
    @(negedge aclk);
    araddr = addr;
    arvalid = 1'b1;
    rready = 1'b1;
    ar_done = 0;
    completed = 0;
    resp = 2'bxx;
    data = 'x;
    waited = 0;
    forever begin
      ar_fire = arvalid && arready;
      if (ar_done && rvalid) begin
        resp = rresp;
        data = rdata;
        completed = 1;
        @(negedge aclk);
        break;
      end
      @(negedge aclk);
      if (ar_fire) begin
        arvalid = 1'b0;
        ar_done = 1;
      end
      if (!aresetn)
        break;
      waited++;
      if (waited > timeout_cycles) begin
        error($sformatf("AXI read of %h got no response in %0d cycles", addr, timeout_cycles));
        break;
      end
    end
    arvalid = 1'b0;
    rready = 1'b0;
    transfers++;
  endtask

endmodule
