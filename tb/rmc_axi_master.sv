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
        $display("BENCH FAIL");
        $finish;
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
        $display("BENCH FAIL");
        $finish;
      end
    end
    arvalid = 1'b0;
    rready = 1'b0;
    transfers++;
  endtask

  // Two reads in a row while rready is held low, then the answers as they come
  task automatic read_pair(input logic [11:0] addr0, input logic [11:0] addr1, input int hold_cycles,
                           output logic [31:0] data0, output logic [1:0] resp0,
                           output logic [31:0] data1, output logic [1:0] resp1, output int answers);
    bit ar_fire;
    int sent;
    int waited;
    @(negedge aclk);
    araddr = addr0;
    arvalid = 1'b1;
    rready = 1'b0;
    sent = 0;
    answers = 0;
    data0 = 'x;
    data1 = 'x;
    resp0 = 2'bxx;
    resp1 = 2'bxx;

    // Offer both addresses
    waited = 0;
    while (sent < 2 && waited < timeout_cycles && aresetn) begin
      ar_fire = arvalid && arready;
      @(negedge aclk);
      waited++;
      if (ar_fire) begin
        sent++;
        if (sent == 1)
          araddr = addr1;
        else
          arvalid = 1'b0;
      end
    end
    arvalid = 1'b0;
    if (sent < 2)
      error($sformatf("AXI took %0d of two read addresses in %0d cycles", sent, waited));

    // Take the answers after a delay
    repeat (hold_cycles) @(negedge aclk);
    rready = 1'b1;
    waited = 0;
    while (waited < 200) begin
      if (rvalid) begin
        if (answers == 0) begin
          data0 = rdata;
          resp0 = rresp;
        end else begin
          data1 = rdata;
          resp1 = rresp;
        end
        answers++;
      end
      @(negedge aclk);
      waited++;
    end
    rready = 1'b0;
    transfers += 2;
  endtask

endmodule
