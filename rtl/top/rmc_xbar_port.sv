// Crossbar DDR port

module rmc_xbar_port
  import rmc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // migration headers: table and copy writes, then copy reads
  input  logic                  mig_valid,
  input  logic [HDR_W-1:0]      mig_hdr,
  output logic                  mig_grant,
  input  logic                  read_valid,
  input  logic [HDR_W-1:0]      read_hdr,
  output logic                  read_grant,

  // table-line reads
  input  logic                  table_valid,
  input  logic [HDR_W-1:0]      table_hdr,
  output logic                  table_grant,

  // bank FIFO heads that target this port
  input  logic [3:0]            bank_valid,
  input  logic [3:0][HDR_W-1:0] bank_hdr,
  output logic [3:0]            bank_grant,

  // DDR controller request port
  output logic                  req_valid,
  output logic [HDR_W-1:0]      req_hdr,
  input  logic                  req_credit,
  output logic [3:0]            host_in_use
);

  localparam int SLOT_W = $clog2(DDR_CREDITS);

  logic       credit_in_q;
  logic [3:0] credit_q;
  logic       can_send;
  logic       host_due;
  logic [1:0] internal_run_q;
  logic       internal_valid;
  logic       bank_may_send;
  logic [1:0] last_bank_q;
  logic [3:0][1:0] place;
  logic [3:0] first_bank;
  logic [1:0] pick;
  logic       send;
  logic [HDR_W-1:0] bank_pick_hdr;
  logic [HDR_W-1:0] send_hdr;
  logic       send_migration;
  logic [DDR_CREDITS-1:0] migration_q;
  logic [SLOT_W-1:0] write_q;
  logic [SLOT_W-1:0] read_q;
  logic       host_sent;
  logic       host_freed;

  // Register controller credit pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= 1'b0;
    end else begin
      credit_in_q <= req_credit;
    end
  end

  assign can_send = credit_q != 4'd0;

  // Rank migration writes, copy reads, table reads, then banks. A bank header that has waited
  // behind three internal headers takes the next credit, so that a copy cannot hold host traffic
  // for a whole read phase.
  assign host_due = internal_run_q == 2'd3 && (|bank_valid);
  assign mig_grant = can_send && mig_valid && !host_due;
  assign read_grant = can_send && !mig_valid && read_valid && !host_due;
  assign table_grant = can_send && !mig_valid && !read_valid && table_valid && !host_due;

  // Let the banks send after three internal headers or when none waits. This term does not
  // depend on the FIFO heads, so that a grant is only the round-robin pick of registered requests.
  assign internal_valid = mig_valid || read_valid || table_valid;
  assign bank_may_send = can_send && (internal_run_q == 2'd3 || !internal_valid);

  // Count internal headers sent while a bank header waits
  always_ff @(posedge clk) begin
    if (!rst_n || !(|bank_valid) || (|bank_grant)) begin
      internal_run_q <= 2'd0;
    end else if (mig_grant || read_grant || table_grant) begin
      internal_run_q <= internal_run_q + 2'd1;
    end
  end

  // Pick the first waiting bank after the last one served
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      place[k] = 2'(k) - last_bank_q - 2'd1;
    end
    for (int k = 0; k < 4; k++) begin
      first_bank[k] = bank_valid[k];
      for (int j = 0; j < 4; j++) begin
        if (bank_valid[j] && place[j] < place[k]) begin
          first_bank[k] = 1'b0;
        end
      end
    end
  end

  assign bank_grant = bank_may_send ? first_bank : 4'b0000;

  always_comb begin
    pick = 2'd0;
    bank_pick_hdr = '0;
    for (int k = 0; k < 4; k++) begin
      if (first_bank[k]) begin
        pick = 2'(k);
      end
      bank_pick_hdr = bank_pick_hdr | ({HDR_W{first_bank[k]}} & bank_hdr[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_bank_q <= 2'd3;
    end else if (|bank_grant) begin
      last_bank_q <= pick;
    end
  end

  // Count controller slots
  assign send = mig_grant || read_grant || table_grant || (|bank_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 4'(DDR_CREDITS);
    end else begin
      credit_q <= credit_q + {3'b000, credit_in_q} - {3'b000, send};
    end
  end

  // Mark the migration controller's requests in send order. A credit names no request, so each
  // one is taken as freeing the oldest request in use.
  assign send_migration = mig_grant || read_grant;

  always_ff @(posedge clk) begin
    if (send) begin
      migration_q[write_q] <= send_migration;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
    end else begin
      if (send) begin
        write_q <= write_q + 1'b1;
      end
      if (credit_in_q) begin
        read_q <= read_q + 1'b1;
      end
    end
  end

  // Count the requests in use that are not the migration controller's
  assign host_sent = send && !send_migration;
  assign host_freed = credit_in_q && !migration_q[read_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_in_use <= '0;
    end else begin
      host_in_use <= host_in_use + {3'b000, host_sent} - {3'b000, host_freed};
    end
  end

  // Load the port register
  always_comb begin
    if (mig_valid && !host_due) begin
      send_hdr = mig_hdr;
    end else if (read_valid && !host_due) begin
      send_hdr = read_hdr;
    end else if (table_valid && !host_due) begin
      send_hdr = table_hdr;
    end else begin
      send_hdr = bank_pick_hdr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      req_hdr <= send_hdr;
    end
  end

endmodule
