// Remap bank dispatch

module bank_dispatch
  import rmc_pkg::*;
  import bank_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,

  // stage 4 block and stage 5 lookup
  input  logic [BLOCK_W-1:0]      stage_block,
  input  logic                    result_valid,
  input  logic                    result_stale,
  input  logic [BLOCK_W-1:0]      result_block,
  input  logic [HDR_W-1:0]        result_header,
  input  logic                    result_hit,
  input  location_t               result_location,
  input  logic                    result_corrected,
  input  logic                    result_detected,
  input  logic                    result_first,
  input  logic                    result_counted,
  input  logic [7:0]              result_count,
  input  logic [7:0]              est_count,

  // miss entries
  input  logic                    open_hit,
  input  logic                    open_closed,
  input  logic                    free_available,
  input  logic                    drain_valid,
  input  logic                    drain_write,
  input  logic [1:0]              drain_slot_match,
  input  logic [BLOCK_W-1:0]      drain_frame,
  input  logic [1:0]              drain_chan,
  input  logic [HDR_W-1:0]        drain_header,

  // watch slots
  input  logic [1:0]              slot_active,
  input  logic [1:0][BLOCK_W-1:0] slot_block_next,
  input  logic [1:0]              slot_release,
  input  logic [1:0]              slot_holding,
  input  location_t [1:0]         slot_old_location,
  input  logic [1:0]              cancel_allowed,
  input  logic                    hold_full,
  input  logic                    release_valid,
  input  logic [HDR_W-1:0]        release_header,
  input  logic [1:0]              release_chan,

  // crossbar credits
  input  logic                    credit_return,
  output logic [2:0]              outstanding_next,

  // decisions
  output logic                    retire,
  output logic                    flush,
  output logic                    merge,
  output logic                    allocate,
  output logic                    drain_pop,
  output logic                    hold_append,
  output logic                    hold_append_slot,
  output logic [HELD_W-1:0]       hold_append_fields,
  output logic [1:0]              cancel,
  output logic                    release_pop,
  output logic                    free_pipe,
  output logic                    free_drain,
  output logic                    touch,

  // pins and hot list
  output logic                    out_valid,
  output logic [HDR_W-1:0]        out_hdr,
  output logic [1:0]              out_chan,
  output logic                    hit_valid,
  output logic [BLOCK_W-1:0]      hit_block,
  output logic [7:0]              hit_count,
  output logic [1:0]              hit_chan,
  output logic [BLOCK_W-1:0]      hit_frame,
  output logic                    hit_remapped,
  output logic                    ecc_corrected,
  output logic                    ecc_detected
);

  logic [2:0]  credits;
  logic        credit_ok;
  logic        release_go;

  logic [1:0]  drain_match;
  logic        drain_watched;
  logic        drain_watch_slot;
  logic        drain_released;
  logic        drain_to_hold;
  logic        drain_out_go;
  logic        drain_hold_go;
  logic        drain_cancel;
  logic [BLOCK_W-1:0] drain_out_frame;
  logic [1:0]  drain_out_chan;

  logic        live;
  logic [1:0]  pipe_block_match;
  logic [1:0]  pipe_match;
  logic        pipe_watched;
  logic        pipe_watch_slot;
  logic        pipe_released;
  logic        pipe_to_hold;
  logic        pipe_out_watched;
  logic        pipe_out_hit;
  logic        pipe_allocate;
  logic        pipe_out_go;
  logic        pipe_hold_go;
  logic        pipe_cancel;
  logic [BLOCK_W-1:0] pipe_out_frame;
  logic [1:0]  pipe_out_chan;

  logic        out_load;

  // Use a credit in the cycle it returns, so that four credits cover the whole loop through the crossbar FIFO.
  assign credit_ok = credits != '0 || credit_return;
  assign out_load = release_go || drain_out_go || pipe_out_go;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= 3'(OUT_CREDITS);
    end else begin
      credits <= credits - 3'(out_load) + 3'(credit_return);
    end
  end

  assign outstanding_next = 3'(OUT_CREDITS) - (credits - 3'(out_load) + 3'(credit_return));

  // released held headers go first
  assign release_go = release_valid && credit_ok;
  assign release_pop = release_go;

  // Compare the stage 4 block with the watch slots as they will be in stage 5.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      pipe_block_match[s] <= slot_block_next[s] == stage_block;
    end
  end

  // A drained header to a watched block follows the watch, since the fill knew nothing of it. While the slot releases, a header to its block waits instead of joining the hold buffer, so that the release ends under steady traffic to the block.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      drain_match[s] = slot_active[s] && drain_slot_match[s];
      pipe_match[s] = slot_active[s] && pipe_block_match[s];
    end
  end

  assign drain_watched = |drain_match;
  assign drain_watch_slot = drain_match[1];
  assign drain_released = drain_watched && slot_release[drain_watch_slot];
  assign drain_to_hold = drain_watched && !drain_released && (slot_holding[drain_watch_slot] || drain_write);
  assign drain_out_frame = drain_watched ? slot_old_location[drain_watch_slot].frame : drain_frame;
  assign drain_out_chan = drain_watched ? slot_old_location[drain_watch_slot].chan : drain_chan;

  assign drain_out_go = drain_valid && !drain_released && !drain_to_hold && credit_ok && !release_go;
  assign drain_hold_go = drain_valid && drain_to_hold && !hold_full;
  assign drain_cancel = drain_valid && drain_to_hold && hold_full && cancel_allowed[drain_watch_slot];
  assign drain_pop = drain_out_go || drain_hold_go;

  // Headers to a block with an open miss entry merge ahead of any other rule, so that they stay behind the waiting ones.
  assign live = result_valid && !result_stale;
  assign pipe_watched = |pipe_match;
  assign pipe_watch_slot = pipe_match[1];
  assign pipe_released = !open_hit && pipe_watched && slot_release[pipe_watch_slot];
  assign pipe_to_hold = !open_hit && pipe_watched && !pipe_released && (slot_holding[pipe_watch_slot] || result_header[OP_WRITE_BIT]);
  assign pipe_out_watched = !open_hit && pipe_watched && !pipe_released && !pipe_to_hold;
  assign pipe_out_hit = !open_hit && !pipe_watched && result_hit;
  assign pipe_allocate = !open_hit && !pipe_watched && !result_hit;
  assign pipe_out_frame = pipe_watched ? slot_old_location[pipe_watch_slot].frame : result_location.frame;
  assign pipe_out_chan = pipe_watched ? slot_old_location[pipe_watch_slot].chan : result_location.chan;

  assign merge = live && open_hit && !open_closed;
  assign allocate = live && pipe_allocate && free_available;
  assign pipe_out_go = live && (pipe_out_watched || pipe_out_hit) && credit_ok && !release_go && !drain_out_go;
  assign pipe_hold_go = live && pipe_to_hold && !hold_full && !drain_hold_go;
  assign pipe_cancel = live && pipe_to_hold && hold_full && cancel_allowed[pipe_watch_slot];

  // Replay from the head of the queue whenever the stage 5 header cannot leave, instead of stalling the SRAM stages.
  assign retire = merge || allocate || pipe_out_go || pipe_hold_go;
  assign flush = result_valid && !retire;

  // hold buffer append
  assign hold_append = drain_hold_go || pipe_hold_go;
  assign hold_append_slot = drain_hold_go ? drain_watch_slot : pipe_watch_slot;
  assign hold_append_fields = drain_hold_go ? held_fields(drain_header) : held_fields(result_header);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      cancel[s] = (drain_cancel && drain_watch_slot == 1'(s)) || (pipe_cancel && pipe_watch_slot == 1'(s));
    end
  end

  // slots and replacement
  assign free_pipe = pipe_out_go || pipe_hold_go;
  assign free_drain = drain_pop;
  assign touch = pipe_out_go && pipe_out_hit;

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_load;
    end
  end

  always_ff @(posedge clk) begin
    if (release_go) begin
      out_hdr <= release_header;
      out_chan <= release_chan;
    end else if (drain_out_go) begin
      out_hdr <= rewrite_header(drain_header, drain_out_frame);
      out_chan <= drain_out_chan;
    end else begin
      out_hdr <= rewrite_header(result_header, pipe_out_frame);
      out_chan <= pipe_out_chan;
    end
  end

  // hot-list hit and error counts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_valid <= 1'b0;
      ecc_corrected <= 1'b0;
      ecc_detected <= 1'b0;
    end else begin
      hit_valid <= touch && result_counted;
      ecc_corrected <= live && retire && result_corrected;
      ecc_detected <= live && retire && result_detected;
    end
  end

  always_ff @(posedge clk) begin
    hit_block <= result_block;
    hit_count <= result_first ? est_count : result_count;
    hit_chan <= result_location.chan;
    hit_frame <= result_location.frame;
    hit_remapped <= result_location.remapped;
  end

endmodule
