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
  input  logic               alloc_reserve_valid,
  input  logic [1:0]         alloc_reserve_chan,
  output logic               alloc_grant,
  output logic               alloc_refuse,
  output logic               alloc_frame_valid,
  output logic [BLOCK_W-1:0] alloc_frame,

  // returns from the migration controller
  input  logic               return_valid,
  input  logic               return_write,
  input  logic [1:0]         return_chan,
  input  logic [BLOCK_W-1:0] return_frame,
  input  logic [3:0]         return_release,
  output logic               return_grant,

  // status
  output logic [19:0]        free_count,
  output logic [3:0]         free_room
);

  localparam int QUEUE_DEPTH = 16;

  logic [3:0]         head_q [4];
  logic [3:0]         tail_q [4];
  logic [4:0]         count_q [4];
  logic [2:0]         reserved_q [4];

  logic               push_pending_q;
  logic [1:0]         push_chan_q;
  logic [BLOCK_W-1:0] push_frame_q;
  logic               push_checked_q;
  logic               push_home_ok_q;

  logic               sram_ce_q;
  logic               sram_we_q;
  logic [5:0]         sram_addr_q;
  logic [BLOCK_W-1:0] sram_wdata_q;
  logic [BLOCK_W-1:0] sram_rdata;

  logic               read_issued_q;
  logic               read_captured_q;

  logic               alloc_room;
  logic               return_fits;
  logic               return_writes;
  logic               alloc_take;
  logic               push_room;
  logic               push_take;
  logic               push_reject;
  logic [3:0]         alloc_reserve_mask;
  logic [3:0]         alloc_chan_mask;

  // Decode the channel masks
  assign alloc_chan_mask = 4'b0001 << alloc_chan;
  assign alloc_reserve_mask = alloc_reserve_valid ? (4'b0001 << alloc_reserve_chan) : 4'b0000;

  // Serve returns first, then allocations, then firmware pushes
  assign return_grant = return_valid;
  assign return_fits = count_q[return_chan] != 5'(QUEUE_DEPTH);
  assign return_writes = return_valid && return_write && return_fits;

  assign alloc_room = !alloc_reserve_valid || ({1'b0, count_q[alloc_reserve_chan]} + {3'b000, reserved_q[alloc_reserve_chan]} < 6'(QUEUE_DEPTH));
  assign alloc_take = alloc_valid && !return_valid && count_q[alloc_chan] != 5'd0 && alloc_room;
  assign alloc_grant = alloc_take;
  assign alloc_refuse = alloc_valid && !return_valid && !alloc_take;

  assign push_room = {1'b0, count_q[push_chan_q]} + {3'b000, reserved_q[push_chan_q]} < 6'(QUEUE_DEPTH);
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

  // Update the queue pointers, counts and reservations
  for (genvar c = 0; c < 4; c++) begin : g_queue
    logic pop_here;
    logic push_here;
    logic reserve_here;
    logic release_here;

    assign pop_here = alloc_take && alloc_chan_mask[c];
    assign push_here = (return_writes && return_chan == 2'(c)) || (push_take && push_chan_q == 2'(c));
    assign reserve_here = alloc_take && alloc_reserve_mask[c];
    assign release_here = return_valid && return_release[c];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_q[c] <= '0;
        tail_q[c] <= '0;
        count_q[c] <= '0;
      end else begin
        if (pop_here) begin
          head_q[c] <= head_q[c] + 4'd1;
          count_q[c] <= count_q[c] - 5'd1;
        end
        if (push_here) begin
          tail_q[c] <= tail_q[c] + 4'd1;
          count_q[c] <= count_q[c] + 5'd1;
        end
      end
    end

    // Count the frames that migrations in flight may still hand back
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserved_q[c] <= '0;
      end else if (pop_here || reserve_here) begin
        reserved_q[c] <= reserved_q[c] + 3'd1;
      end else if (release_here && reserved_q[c] != 3'd0) begin
        reserved_q[c] <= reserved_q[c] - 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_room[c] <= 1'b0;
      end else begin
        free_room[c] <= {1'b0, count_q[c]} + {3'b000, reserved_q[c]} < 6'(QUEUE_DEPTH);
      end
    end

    assign free_count[5*c +: 5] = count_q[c];
  end

  // Register the SRAM request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce_q <= 1'b0;
      sram_we_q <= 1'b0;
    end else begin
      sram_ce_q <= return_writes || alloc_take || push_take;
      sram_we_q <= return_writes || push_take;
    end
  end

  always_ff @(posedge clk) begin
    if (return_writes) begin
      sram_addr_q <= {return_chan, tail_q[return_chan]};
      sram_wdata_q <= return_frame;
    end else if (alloc_take) begin
      sram_addr_q <= {alloc_chan, head_q[alloc_chan]};
    end else if (push_take) begin
      sram_addr_q <= {push_chan_q, tail_q[push_chan_q]};
      sram_wdata_q <= push_frame_q;
    end
  end

  sram_64x28 u_free_ram (
    .clk   (clk),
    .ce    (sram_ce_q),
    .we    (sram_we_q),
    .addr  (sram_addr_q),
    .wdata (sram_wdata_q),
    .rdata (sram_rdata)
  );

  // Deliver the popped frame three cycles after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued_q <= 1'b0;
      read_captured_q <= 1'b0;
      alloc_frame_valid <= 1'b0;
    end else begin
      read_issued_q <= alloc_take;
      read_captured_q <= read_issued_q;
      alloc_frame_valid <= read_captured_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_captured_q) begin
      alloc_frame <= sram_rdata;
    end
  end

endmodule
