// Free frame list

module rmc_free_list
  import rmc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // firmware refill
  input  logic               free_push_valid,
  input  logic [1:0]         free_push_chan,
  input  logic [BLOCK_W-1:0] free_push_frame,
  output logic               free_push_done,
  output logic               free_push_error,

  // allocation
  input  logic               alloc_valid,
  input  logic [1:0]         alloc_chan,
  output logic               alloc_grant,
  output logic               alloc_refuse,
  output logic               alloc_frame_valid,
  output logic [BLOCK_W-1:0] alloc_frame,

  // end of a migration that holds a popped frame
  input  logic               return_valid,
  input  logic               return_write,
  input  logic [1:0]         return_chan,
  input  logic [BLOCK_W-1:0] return_frame,
  output logic               return_grant,

  // status
  output logic [27:0]        free_count
);

  localparam int ENTRIES = 64;

  // Grant stage
  logic [6:0]         count_q [4];
  logic [6:0]         used_q;

  logic               push_pending_q;
  logic [1:0]         push_chan_q;
  logic [BLOCK_W-1:0] push_frame_q;
  logic               push_checked_q;
  logic               push_home_ok_q;

  logic               return_writes;
  logic               return_drops;
  logic               alloc_take;
  logic               push_room;
  logic               push_take;
  logic               push_reject;
  logic               op_take;
  logic [1:0]         op_chan;
  logic [3:0]         queue_empty;

  // List stage
  logic               op_valid_q;
  logic               op_pop_q;
  logic               op_first_q;
  logic [1:0]         op_chan_q;
  logic [BLOCK_W-1:0] op_frame_q;

  logic [5:0]         head_q [4];
  logic [5:0]         tail_q [4];
  logic [5:0]         next_q [ENTRIES];
  logic [5:0]         spare_q;

  logic [5:0]         entry;
  logic [5:0]         entry_next;
  logic               link_write;
  logic [5:0]         link_index;
  logic [5:0]         link_value;

  logic [BLOCK_W-1:0] sram_rdata;
  logic               read_done_q;

  // Serve returns first, then allocations, then firmware pushes
  assign return_grant = return_valid;
  assign return_writes = return_valid && return_write;
  assign return_drops = return_valid && !return_write;

  assign alloc_take = alloc_valid && !return_valid && count_q[alloc_chan] != 7'd0;
  assign alloc_grant = alloc_take;
  assign alloc_refuse = alloc_valid && !return_valid && !alloc_take;

  // Count a migration's popped frame as used until the migration ends, so that the frame it hands
  // back always finds an entry
  assign push_room = used_q != 7'(ENTRIES);
  assign push_take = push_checked_q && push_home_ok_q && push_room && !return_valid && !alloc_valid;
  assign push_reject = push_checked_q && !(push_home_ok_q && push_room) && !return_valid && !alloc_valid;

  // Hold one firmware push and check its home channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pending_q <= 1'b0;
      push_checked_q <= 1'b0;
    end else begin
      push_pending_q <= free_push_valid;

      if (push_pending_q) begin
        push_checked_q <= 1'b1;
      end else if (push_take || push_reject) begin
        push_checked_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (free_push_valid) begin
      push_chan_q <= free_push_chan;
      push_frame_q <= free_push_frame;
    end
  end

  always_ff @(posedge clk) begin
    push_home_ok_q <= home_channel(push_frame_q) == push_chan_q;
  end

  // Answer the firmware push
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_push_done <= 1'b0;
      free_push_error <= 1'b0;
    end else begin
      free_push_done <= push_take;
      free_push_error <= push_reject;
    end
  end

  // Count the frames in each queue and the pool entries in use
  for (genvar c = 0; c < 4; c++) begin : g_count
    logic pop_here;
    logic push_here;

    assign pop_here = alloc_take && alloc_chan == 2'(c);
    assign push_here = (return_writes && return_chan == 2'(c)) || (push_take && push_chan_q == 2'(c));
    assign queue_empty[c] = count_q[c] == 7'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q[c] <= '0;
      end else if (pop_here) begin
        count_q[c] <= count_q[c] - 7'd1;
      end else if (push_here) begin
        count_q[c] <= count_q[c] + 7'd1;
      end
    end

    assign free_count[7*c +: 7] = count_q[c];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
    end else if (push_take) begin
      used_q <= used_q + 7'd1;
    end else if (return_drops) begin
      used_q <= used_q - 7'd1;
    end
  end

  // Pass the granted operation to the list stage
  assign op_take = return_writes || alloc_take || push_take;
  assign op_chan = return_valid ? return_chan : alloc_valid ? alloc_chan : push_chan_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid_q <= 1'b0;
    end else begin
      op_valid_q <= op_take;
    end
  end

  always_ff @(posedge clk) begin
    if (op_take) begin
      op_pop_q <= alloc_take;
      op_first_q <= queue_empty[op_chan];
      op_chan_q <= op_chan;
      op_frame_q <= return_valid ? return_frame : push_frame_q;
    end
  end

  // Pick the entry: the head of the queue for a pop, the top of the spare stack for a push. The
  // list stage runs a cycle after the grant, in grant order, so that it starts from flops only.
  assign entry = op_pop_q ? head_q[op_chan_q] : spare_q;
  assign entry_next = next_q[entry];

  // Link a popped entry onto the spare stack, or a pushed one behind the tail
  assign link_write = op_valid_q && (op_pop_q || !op_first_q);
  assign link_index = op_pop_q ? entry : tail_q[op_chan_q];
  assign link_value = op_pop_q ? spare_q : entry;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_link
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_q[i] <= 6'(i + 1);
      end else if (link_write && link_index == 6'(i)) begin
        next_q[i] <= link_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_q <= '0;
    end else if (op_valid_q) begin
      spare_q <= op_pop_q ? entry : entry_next;
    end
  end

  // Move the heads and tails
  for (genvar c = 0; c < 4; c++) begin : g_queue
    logic here;

    assign here = op_valid_q && op_chan_q == 2'(c);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_q[c] <= '0;
        tail_q[c] <= '0;
      end else if (here && op_pop_q) begin
        head_q[c] <= entry_next;
      end else if (here) begin
        if (op_first_q) begin
          head_q[c] <= entry;
        end
        tail_q[c] <= entry;
      end
    end
  end

  // Read or write the frame in the list stage
  sram_64x28 u_free_ram (
    .clk   (clk),
    .ce    (op_valid_q),
    .we    (!op_pop_q),
    .addr  (entry),
    .wdata (op_frame_q),
    .rdata (sram_rdata)
  );

  // Deliver the popped frame three cycles after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done_q <= 1'b0;
      alloc_frame_valid <= 1'b0;
    end else begin
      read_done_q <= op_valid_q && op_pop_q;
      alloc_frame_valid <= read_done_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done_q) begin
      alloc_frame <= sram_rdata;
    end
  end

endmodule
