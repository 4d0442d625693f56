// Remap bank miss entries

module bank_miss
  import rmc_pkg::*;
  import bank_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,

  // stage 4 and 5 match
  input  logic [BLOCK_W-1:0]      stage_block,
  input  logic [BLOCK_W-1:0]      lookup_block,
  output logic                    open_hit,
  output logic                    open_closed,
  output logic                    free_available,

  // stage 5 actions
  input  logic                    merge,
  input  logic                    allocate,
  input  logic [SLOT_W-1:0]       lookup_slot,
  input  logic                    lookup_write,

  // drain of filled entries
  output logic                    drain_valid,
  output logic [SLOT_W-1:0]       drain_slot,
  output logic                    drain_write,
  output logic [1:0]              drain_slot_match,
  output logic [BLOCK_W-1:0]      drain_frame,
  output logic [1:0]              drain_chan,
  input  logic                    drain_pop,

  // table entry return
  input  logic                    fill_valid,
  input  logic [MISS_ID_W-1:0]    fill_id,
  input  logic [63:0]             fill_entry,

  // watch events
  input  logic [1:0]              slot_active,
  input  logic [1:0][BLOCK_W-1:0] slot_block_next,
  input  logic                    arm_event,
  input  logic                    arm_slot,
  input  location_t               arm_location,
  input  logic                    move_event,
  input  logic                    move_slot,
  input  location_t               move_location,

  // cache install
  output logic                    install_request,
  output logic [MISS_ID_W-1:0]    install_entry,
  output logic [BLOCK_W-1:0]      install_block,
  output location_t               install_location,
  output logic [MISS_ENTRIES-1:0] install_keep,
  input  logic                    install_written,
  input  logic [MISS_ID_W-1:0]    install_written_entry,

  // table-line read request
  output logic                    miss_valid,
  output logic [MISS_ID_W-1:0]    miss_id,
  output logic [BLOCK_W-1:0]      miss_block
);

  logic [MISS_ENTRIES-1:0]  entry_valid;
  logic [MISS_ENTRIES-1:0]  entry_fill_pending;
  logic [MISS_ENTRIES-1:0]  entry_stale;
  logic [MISS_ENTRIES-1:0]  entry_draining;
  logic [MISS_ENTRIES-1:0]  entry_install;
  logic [MISS_ENTRIES-1:0][BLOCK_W-1:0]               entry_block;
  location_t [MISS_ENTRIES-1:0]                        entry_location;
  logic [MISS_ENTRIES-1:0][MISS_WAIT-1:0][SLOT_W:0]    entry_wait;
  logic [MISS_ENTRIES-1:0][1:0]                        entry_head;
  logic [MISS_ENTRIES-1:0][2:0]                        entry_count;

  logic [MISS_ENTRIES-1:0]  entry_open;
  logic [MISS_ENTRIES-1:0]  entry_drainable;
  logic [MISS_ENTRIES-1:0]  entry_drain_held;
  logic [MISS_ENTRIES-1:0]  lookup_match;
  logic [MISS_ENTRIES-1:0][1:0] slot_match_held;
  logic [MISS_ENTRIES-1:0][1:0] slot_match;
  logic [MISS_ENTRIES-1:0][1:0] entry_home;
  logic [MISS_ID_W-1:0]     open_entry;
  logic [MISS_ID_W-1:0]     free_entry;
  logic [MISS_ENTRIES-1:0]  fill_watched;
  logic [BLOCK_W-1:0]       fill_block;
  location_t                fill_location;

  // drain register
  logic                     candidate_valid;
  logic [MISS_ID_W-1:0]     candidate_entry;
  logic                     drain_load;
  logic [MISS_ID_W-1:0]     drain_entry;
  logic [MISS_ID_W-1:0]     drain_last;

  // install pick
  logic                     install_candidate;
  logic [MISS_ID_W-1:0]     install_candidate_entry;
  logic                     install_pick_valid;
  logic [MISS_ID_W-1:0]     install_last;

  // An entry stays open until its headers have left the drain register and its install is written, so that later headers to the block queue behind them.
  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      entry_drain_held[e] = drain_valid && drain_entry == MISS_ID_W'(e);
      entry_open[e] = entry_valid[e] && (!entry_draining[e] || entry_count[e] != '0 || entry_install[e] || entry_drain_held[e]);
      entry_drainable[e] = entry_valid[e] && entry_draining[e] && entry_count[e] != '0;
    end
  end

  // Compare the stage 4 block with the entries as they will be in stage 5. A free entry takes the stage 5 block every cycle, so that an allocation needs no forwarding.
  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      lookup_match[e] <= (entry_valid[e] ? entry_block[e] : lookup_block) == stage_block;
    end
  end

  // Match the stage 5 block. An entry that drains takes no more headers: a later header to its block replays until the entry has closed and then looks up the cache, so that a block with steady traffic still hits and reaches the hot list.
  always_comb begin
    open_hit = 1'b0;
    open_closed = 1'b0;
    open_entry = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (entry_open[e] && lookup_match[e]) begin
        open_hit = 1'b1;
        open_closed = entry_count[e] == 3'(MISS_WAIT) || entry_draining[e];
        open_entry = MISS_ID_W'(e);
      end
    end
  end

  // find a free entry
  always_comb begin
    free_available = 1'b0;
    free_entry = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_available = 1'b1;
        free_entry = MISS_ID_W'(e);
      end
    end
  end

  // Pick the next entry to drain round-robin, one header a pick, so that entries that fill again under steady misses cannot keep a higher entry waiting.
  always_comb begin
    candidate_valid = 1'b0;
    candidate_entry = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (entry_drainable[e]) begin
        candidate_valid = 1'b1;
        candidate_entry = MISS_ID_W'(e);
      end
    end
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (entry_drainable[e] && MISS_ID_W'(e) > drain_last) begin
        candidate_entry = MISS_ID_W'(e);
      end
    end
  end

  // Move the next waiting header into the drain register as the held one leaves, so that the dispatch decides from flops.
  assign drain_load = candidate_valid && (!drain_valid || drain_pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= drain_load || (drain_valid && !drain_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_last <= '0;
    end else if (drain_load) begin
      drain_last <= candidate_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_load) begin
      drain_entry <= candidate_entry;
      {drain_write, drain_slot} <= entry_wait[candidate_entry][entry_head[candidate_entry]];
    end
  end

  // The entry of the held header stays valid, so its slot compares stand for the held block.
  always_ff @(posedge clk) begin
    drain_slot_match <= slot_match[drain_load ? candidate_entry : drain_entry];
  end

  // The entry stays valid while its header is held, so its location is read live and follows a watch or an update.
  assign drain_frame = entry_location[drain_entry].frame;
  assign drain_chan = entry_location[drain_entry].chan;

  // Pick an entry to install round-robin after the last one written
  always_comb begin
    install_candidate = 1'b0;
    install_candidate_entry = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (entry_install[e]) begin
        install_candidate = 1'b1;
        install_candidate_entry = MISS_ID_W'(e);
      end
    end
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (entry_install[e] && MISS_ID_W'(e) > install_last) begin
        install_candidate_entry = MISS_ID_W'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      install_last <= '0;
    end else if (install_written) begin
      install_last <= install_written_entry;
    end
  end

  // Register the pick, which is still good while its entry wants an install.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      install_pick_valid <= 1'b0;
    end else begin
      install_pick_valid <= install_candidate;
    end
  end

  always_ff @(posedge clk) begin
    install_entry <= install_candidate_entry;
    install_block <= entry_block[install_candidate_entry];
  end

  assign install_request = install_pick_valid && entry_install[install_entry];
  assign install_location = entry_location[install_entry];
  assign install_keep = entry_install;

  // Compare the entries with the watch slots a cycle ahead. Both sides change only as a free entry takes a block or an idle slot is armed.
  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      for (int s = 0; s < 2; s++) begin
        slot_match_held[e][s] <= (entry_valid[e] ? entry_block[e] : lookup_block) == slot_block_next[s];
      end
    end
  end

  // A fill for a block under watch, or being armed, installs nothing.
  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      slot_match[e] = entry_valid[e] ? slot_match_held[e] : 2'b00;
      fill_watched[e] = |(slot_active & slot_match[e]) || (arm_event && slot_match[e][arm_slot]);
    end
  end

  // An entry that is not remapped points at the block itself on its home channel, which is hashed as the entry takes its block.
  assign fill_block = entry_block[fill_id];

  always_comb begin
    if (fill_entry[TE_REMAPPED_BIT]) begin
      fill_location = '{frame: fill_entry[TE_FRAME_LSB +: BLOCK_W], chan: fill_entry[TE_CHAN_LSB +: 2], remapped: 1'b1};
    end else begin
      fill_location = '{frame: fill_block, chan: entry_home[fill_id], remapped: 1'b0};
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_fill_pending <= '0;
      entry_stale <= '0;
      entry_draining <= '0;
      entry_install <= '0;
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        entry_head[e] <= '0;
        entry_count[e] <= '0;
      end
    end else begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        logic       pushed;
        logic       popped;
        logic [2:0] count;
        logic       fill_pending;
        logic       draining;
        logic       install;

        pushed = merge && open_entry == MISS_ID_W'(e);
        popped = drain_load && candidate_entry == MISS_ID_W'(e);
        count = entry_count[e] + 3'(pushed) - 3'(popped);
        fill_pending = entry_fill_pending[e];
        draining = entry_draining[e];
        install = entry_install[e];

        // take the fill
        if (fill_valid && fill_id == MISS_ID_W'(e) && fill_pending) begin
          fill_pending = 1'b0;
          if (!entry_stale[e]) begin
            draining = 1'b1;
            install = !fill_watched[e];
            entry_location[e] <= fill_location;
          end
        end

        // A watch on the block drains the waiting headers at once and makes the fill install nothing.
        if (arm_event && slot_match[e][arm_slot]) begin
          install = 1'b0;
          entry_stale[e] <= 1'b1;
          if (!draining) begin
            draining = 1'b1;
            entry_location[e] <= arm_location;
          end
        end

        // A bank update replaces the location and cancels the install.
        if (move_event && slot_match[e][move_slot]) begin
          install = 1'b0;
          draining = 1'b1;
          entry_stale[e] <= 1'b1;
          entry_location[e] <= move_location;
        end

        if (install_written && install_written_entry == MISS_ID_W'(e)) begin
          install = 1'b0;
        end

        // store the state
        if (allocate && free_entry == MISS_ID_W'(e)) begin
          entry_valid[e] <= 1'b1;
          entry_fill_pending[e] <= 1'b1;
          entry_stale[e] <= 1'b0;
          entry_draining[e] <= 1'b0;
          entry_install[e] <= 1'b0;
          entry_count[e] <= 3'd1;
        end else if (entry_valid[e]) begin
          entry_fill_pending[e] <= fill_pending;
          entry_draining[e] <= draining;
          entry_install[e] <= install;
          entry_count[e] <= count;
          if (popped) begin
            entry_head[e] <= entry_head[e] + 1'b1;
          end
          if (draining && count == '0 && !install && !fill_pending && !(entry_drain_held[e] && !drain_pop) && !popped) begin
            entry_valid[e] <= 1'b0;
          end
        end
      end
    end
  end

  // Write the stage 5 header behind the waiting ones of every entry with room. Only a merge or an allocation counts it, so the other copies are never read.
  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (!entry_valid[e]) begin
        entry_block[e] <= lookup_block;
        entry_home[e] <= home_channel(lookup_block);
      end
      if (entry_count[e] != 3'(MISS_WAIT)) begin
        entry_wait[e][entry_head[e] + entry_count[e][1:0]] <= {lookup_write, lookup_slot};
      end
    end
  end

  // table-line read request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      miss_id <= free_entry;
      miss_block <= lookup_block;
    end
  end

endmodule
