// Bank to DDR port crossbar

module rmc_crossbar
  import rmc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // bank output registers
  input  logic [3:0]            bank_out_valid,
  input  logic [3:0][HDR_W-1:0] bank_out_hdr,
  input  logic [3:0][1:0]       bank_out_chan,
  output logic [3:0]            bank_out_credit,

  // migration controller
  input  logic                  mig_req_valid,
  input  logic [1:0]            mig_req_chan,
  input  logic [HDR_W-1:0]      mig_req_hdr,
  output logic                  mig_req_grant,
  input  logic                  mig_read_valid,
  input  logic [1:0]            mig_read_chan,
  input  logic [HDR_W-1:0]      mig_read_hdr,
  output logic                  mig_read_grant,

  // table unit
  input  logic                  table_req_valid,
  input  logic [1:0]            table_req_chan,
  input  logic [HDR_W-1:0]      table_req_hdr,
  output logic                  table_req_grant,

  // DDR controller request ports
  output logic [3:0]            ddr_req_valid,
  output logic [3:0][HDR_W-1:0] ddr_req_hdr,
  input  logic [3:0]            ddr_req_credit,
  output logic [15:0]           host_in_use
);

  logic [3:0][3:0]       head_request;
  logic [3:0][HDR_W-1:0] head_hdr;
  logic [3:0]            head_pop;
  logic [3:0][3:0]       port_bank_grant;
  logic [3:0]            port_mig_grant;
  logic [3:0]            port_read_grant;
  logic [3:0]            port_table_grant;

  // Queue each bank's headers
  for (genvar k = 0; k < 4; k++) begin : g_bank
    rmc_xbar_fifo u_fifo (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (test_enable),
      .push_valid   (bank_out_valid[k]),
      .push_hdr     (bank_out_hdr[k]),
      .push_chan    (bank_out_chan[k]),
      .head_request (head_request[k]),
      .head_hdr     (head_hdr[k]),
      .pop          (head_pop[k])
    );

    assign head_pop[k] = port_bank_grant[0][k] || port_bank_grant[1][k] || port_bank_grant[2][k] || port_bank_grant[3][k];
  end

  // Return a credit for every header that leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_out_credit <= '0;
    end else begin
      bank_out_credit <= head_pop;
    end
  end

  // Arbitrate at each port
  for (genvar n = 0; n < 4; n++) begin : g_port
    logic [3:0] bank_wants;

    for (genvar k = 0; k < 4; k++) begin : g_want
      assign bank_wants[k] = head_request[k][n];
    end

    rmc_xbar_port u_port (
      .clk            (clk),
      .rst_n          (rst_n),
      .mig_valid      (mig_req_valid && mig_req_chan == n),
      .mig_hdr        (mig_req_hdr),
      .mig_grant      (port_mig_grant[n]),
      .read_valid     (mig_read_valid && mig_read_chan == n),
      .read_hdr       (mig_read_hdr),
      .read_grant     (port_read_grant[n]),
      .table_valid    (table_req_valid && table_req_chan == n),
      .table_hdr      (table_req_hdr),
      .table_grant    (port_table_grant[n]),
      .bank_valid     (bank_wants),
      .bank_hdr       (head_hdr),
      .bank_grant     (port_bank_grant[n]),
      .req_valid      (ddr_req_valid[n]),
      .req_hdr        (ddr_req_hdr[n]),
      .req_credit     (ddr_req_credit[n]),
      .host_in_use    (host_in_use[4*n +: 4])
    );
  end

  assign mig_req_grant = |port_mig_grant;
  assign mig_read_grant = |port_read_grant;
  assign table_req_grant = |port_table_grant;

endmodule
