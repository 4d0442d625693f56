// Internal read return router

module rmc_return_router
  import rmc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // return port
  input  logic          mig_ret_valid,
  input  logic [15:0]   mig_ret_tag,
  input  logic [1:0]    mig_ret_beat,
  input  logic [127:0]  mig_ret_data,

  // table unit
  input  logic [31:0]   slot_waiting,
  output logic          fill_done,
  output logic [4:0]    fill_done_slot,

  // bank fills
  output logic [3:0]    fill_valid,
  output logic [2:0]    fill_id,
  output logic [63:0]   fill_entry,

  // copy data to the migration controller
  output logic          ret_copy_valid,
  output logic          ret_copy_buffer,
  output logic [5:0]    ret_copy_line,
  output logic [1:0]    ret_copy_beat,
  output logic [127:0]  ret_copy_data
);

  logic         table_valid_q;
  logic [7:0]   tag_q;
  logic [1:0]   beat_q;
  logic [127:0] data_q;
  logic [2:0]   entry_index;
  logic [4:0]   slot;

  // Register the return port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid_q <= 1'b0;
      ret_copy_valid <= 1'b0;
    end else begin
      table_valid_q <= mig_ret_valid && !mig_ret_tag[ITAG_COPY_BIT] && !mig_ret_tag[ITAG_TBL_WRITE_BIT];
      ret_copy_valid <= mig_ret_valid && mig_ret_tag[ITAG_COPY_BIT];
    end
  end

  // Capture every beat without an enable. Each use is qualified by a valid registered in the same cycle, and an
  // enable from mig_ret_valid would fan out to 138 registers at the far end of the wires across the bank row.
  always_ff @(posedge clk) begin
    tag_q <= mig_ret_tag[7:0];
    beat_q <= mig_ret_beat;
    data_q <= mig_ret_data;
  end

  assign ret_copy_buffer = tag_q[6];
  assign ret_copy_line = tag_q[5:0];
  assign ret_copy_beat = beat_q;
  assign ret_copy_data = data_q;

  // Take the entry from the beat that carries it
  //
  // Drop beats for slots that are not waiting. The slot frees at its entry's beat, so this
  // relies on the other beats of the line arriving before a new read of the slot can return.
  assign entry_index = tag_q[7:5];
  assign slot = tag_q[4:0];
  assign fill_done = table_valid_q && slot_waiting[slot] && beat_q == entry_index[2:1];
  assign fill_done_slot = slot;

  // Drive the bank fill registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= fill_done ? 4'b0001 << slot[4:3] : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_done) begin
      fill_id <= slot[2:0];
      fill_entry <= entry_index[0] ? data_q[127:64] : data_q[63:0];
    end
  end

endmodule
