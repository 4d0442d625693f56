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
  bit read_on = 1'b0;
  bit write_on = 1'b0;
  int offer_percent = 100;
  logic [27:0] pool[$];
  logic [27:0] hot[$];
  int hot_percent[$];
  int hot_write_percent[$];
  int line_span = 64;
  bit pool_in_order = 1'b0;
  int pool_next = 0;

  // One header a port from send_one, offered ahead of the pool traffic
  bit single_pending[2] = '{1'b0, 1'b0};
  bit single_shown[2] = '{1'b0, 1'b0};
  logic [33:0] single_line[2];

  // Headers for consecutive cycles, offered ahead of everything else, each cycle once both ports
  // have taken the last one
  burst_cycle_t burst[$];
  bit rd_from_burst = 1'b0;
  bit wr_from_burst = 1'b0;
  longint unsigned burst_taken[$];

  // Accept counters
  longint unsigned accepted = 0;
  longint unsigned accepted_hot[$];
  longint unsigned window_accepted = 0;

  bit rd_fired = 1'b0;
  bit wr_fired = 1'b0;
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
    if (pool_in_order) begin
      pool_next = pool_next % pool.size();
      return pool[pool_next++];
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

  function automatic logic [79:0] single_header(bit write, logic [15:0] other_tag);
    single_shown[write] = 1'b1;
    return make_hdr(24'($urandom), free_tag(other_tag), write ? OP_HOST_WRITE : OP_HOST_READ, single_line[write]);
  endfunction

  // Send one header and wait until it is accepted. Only the clocked block below drives the
  // port, so a single header cannot be overwritten by the pool traffic of the same edge.
  task automatic send_one(logic [27:0] block, logic [5:0] line, bit write);
    while (single_pending[write])
      @(negedge clk);
    single_line[write] = {block, line};
    single_pending[write] = 1'b1;
    while (single_pending[write])
      @(negedge clk);
  endtask

  always @(negedge clk) begin

    // Present the next cycle of a burst once both ports are free. Pool traffic waits meanwhile.
    if (burst.size() > 0 || rd_from_burst || wr_from_burst) begin
      if (rd_fired)
        rd_valid = 1'b0;
      if (wr_fired)
        wr_valid = 1'b0;
      if (burst.size() > 0 && !rd_valid && !wr_valid) begin
        burst_cycle_t step;
        step = burst.pop_front();
        rd_valid = step.rd_on;
        wr_valid = step.wr_on;
        if (step.rd_on)
          rd_hdr = make_hdr(24'($urandom), free_tag(wr_hdr[55:40]), OP_HOST_READ, step.rd_line);
        if (step.wr_on)
          wr_hdr = make_hdr(24'($urandom), free_tag(rd_hdr[55:40]), OP_HOST_WRITE, step.wr_line);
        rd_from_burst = step.rd_on;
        wr_from_burst = step.wr_on;
      end
    end else begin

      // Present the next headers after a handshake, a single header first
      if (rd_fired || !rd_valid) begin
        rd_valid = 1'b0;
        if (single_pending[0] && !single_shown[0]) begin
          rd_hdr = single_header(1'b0, wr_hdr[55:40]);
          rd_valid = 1'b1;
        end else if (read_on && pool.size() > 0 && $urandom_range(99) < offer_percent) begin
          rd_hdr = next_header(1'b0, wr_hdr[55:40]);
          rd_valid = 1'b1;
        end
      end
      if (wr_fired || !wr_valid) begin
        wr_valid = 1'b0;
        if (single_pending[1] && !single_shown[1]) begin
          wr_hdr = single_header(1'b1, rd_hdr[55:40]);
          wr_valid = 1'b1;
        end else if (write_on && pool.size() > 0 && $urandom_range(99) < offer_percent) begin
          wr_hdr = next_header(1'b1, rd_hdr[55:40]);
          wr_valid = 1'b1;
        end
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
    if (rd_fired && rd_from_burst) begin
      burst_taken.push_back(cycle);
      rd_from_burst = 1'b0;
    end
    if (wr_fired && wr_from_burst) begin
      burst_taken.push_back(cycle);
      wr_from_burst = 1'b0;
    end
    if (single_shown[0] && rd_fired) begin
      single_shown[0] = 1'b0;
      single_pending[0] = 1'b0;
    end
    if (single_shown[1] && wr_fired) begin
      single_shown[1] = 1'b0;
      single_pending[1] = 1'b0;
    end
  end

endmodule
