// Crossbar bank FIFO

module rmc_xbar_fifo
  import rmc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // bank output register
  input  logic             push_valid,
  input  logic [HDR_W-1:0] push_hdr,
  input  logic [1:0]       push_chan,

  // head, taken by the port arbiters
  output logic             head_valid,
  output logic [HDR_W-1:0] head_hdr,
  output logic [1:0]       head_chan,
  input  logic             pop
);

  localparam int DEPTH = 4;

  logic [2:0]       count_q;
  logic [HDR_W-1:0] hdr_q [DEPTH];
  logic [1:0]       chan_q [DEPTH];
  logic             stored;
  logic             store;
  logic             shift;
  logic [2:0]       write_index;

  // Pass the incoming header straight to the head when empty
  assign stored = count_q != 3'd0;
  assign head_valid = stored || push_valid;
  assign head_hdr = stored ? hdr_q[0] : push_hdr;
  assign head_chan = stored ? chan_q[0] : push_chan;

  assign store = push_valid && (stored || !pop);
  assign shift = stored && pop;
  assign write_index = shift ? count_q - 3'd1 : count_q;

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + {2'b00, store} - {2'b00, shift};
    end
  end

  // Shift toward the head and append
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (store && write_index == i) begin
        hdr_q[i] <= push_hdr;
        chan_q[i] <= push_chan;
      end else if (shift && i < DEPTH - 1) begin
        hdr_q[i] <= hdr_q[(i + 1) % DEPTH];
        chan_q[i] <= chan_q[(i + 1) % DEPTH];
      end
    end
  end

endmodule
