// Host link request driver
`include "tb/rmc_scoreboard.sv"
module rmc_host_driver
  import rmc_ref_model::*;
  import rmc_scoreboard::*;
(
  input  logic        clk,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [79:0] rd_hdr,
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [79:0] wr_hdr
);

  // Traffic settings
  bit read_on;
  bit write_on;
  int offer_percent = 100;
  logic [27:0] pool[$];
  logic [27:0] hot[$];
  int hot_percent[$];
  int hot_write_percent[$];
  int line_span = 64;
  logic [27:0] single_block;
  bit single_pending;
  bit single_write;

  // Accept counters
  longint unsigned accepted;
  longint unsigned accepted_hot[$];
  longint unsigned window_accepted;

  bit rd_fired;
  bit wr_fired;
  logic [15:0] tag_next = 16'h0001;

  initial begin
    rd_valid = 1'b0;
    wr_valid = 1'b0;
    rd_hdr = '0;
    wr_hdr = '0;
  end

  function automatic logic [15:0] free_tag(logic [15:0] other);
    while (outstanding.exists(tag_next) || tag_next == other || tag_next == 16'h0)
      tag_next++;
    return tag_next++;
  endfunction

  // Block for the next header of one port
  function automatic logic [27:0] pick_block(bit write, output int hot_index);
    int roll;
    int sum;
    roll = $urandom_range(999);
    sum = 0;
    hot_index = -1;
    foreach (hot[i]) begin
      sum += hot_percent[i] * 10;
      if (roll < sum) begin
        if (!write || $urandom_range(99) < hot_write_percent[i]) begin
          hot_index = i;
          return hot[i];
        end
        break;
      end
    end
    return pool[$urandom_range(pool.size() - 1)];
  endfunction

  function automatic logic [79:0] next_header(bit write, logic [15:0] other_tag);
    logic [27:0] block;
    logic [5:0] line;
    int hot_index;
    block = pick_block(write, hot_index);
    line = 6'($urandom_range(line_span - 1));
    return make_hdr(24'($urandom), free_tag(other_tag), write ? OP_HOST_WRITE : OP_HOST_READ, {block, line});
  endfunction

  function automatic void count_accept(logic [79:0] hdr);
    accepted++;
    window_accepted++;
    foreach (hot[i])
      if (hdr_block(hdr) == hot[i]) begin
        while (accepted_hot.size() <= i)
          accepted_hot.push_back(0);
        accepted_hot[i]++;
      end
  endfunction

  // Send one header and wait until it is accepted
  task automatic send_one(logic [27:0] block, logic [5:0] line, bit write);
    logic [79:0] hdr;
    @(negedge clk);
    hdr = make_hdr(24'($urandom), free_tag(write ? rd_hdr[55:40] : wr_hdr[55:40]), write ? OP_HOST_WRITE : OP_HOST_READ, {block, line});
    if (write) begin
      wr_hdr = hdr;
      wr_valid = 1'b1;
    end else begin
      rd_hdr = hdr;
      rd_valid = 1'b1;
    end
    single_pending = 1'b1;
    single_write = write;
    while (single_pending)
      @(negedge clk);
  endtask

  always @(negedge clk) begin

    // Present the next headers after a handshake
    if (rd_fired || (!rd_valid && !single_pending)) begin
      rd_valid = 1'b0;
      if (read_on && pool.size() > 0 && $urandom_range(99) < offer_percent) begin
        rd_hdr = next_header(1'b0, wr_hdr[55:40]);
        rd_valid = 1'b1;
      end
    end
    if (wr_fired || (!wr_valid && !single_pending)) begin
      wr_valid = 1'b0;
      if (write_on && pool.size() > 0 && $urandom_range(99) < offer_percent) begin
        wr_hdr = next_header(1'b1, rd_hdr[55:40]);
        wr_valid = 1'b1;
      end
    end

    // Record handshakes, read first
    rd_fired = rd_valid && rd_ready;
    wr_fired = wr_valid && wr_ready;
    if (rd_fired) begin
      host_accept(rd_hdr, 1'b0);
      count_accept(rd_hdr);
    end
    if (wr_fired) begin
      host_accept(wr_hdr, 1'b1);
      count_accept(wr_hdr);
    end
    if (single_pending && ((single_write && wr_fired) || (!single_write && rd_fired)))
      single_pending = 1'b0;
  end

endmodule
