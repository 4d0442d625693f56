// Bank hot-candidate list

module bank_hot_list
  import rmc_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [7:0]         cfg_hot_threshold,
  input  logic               halve_pulse,

  input  logic               hit_valid,
  input  logic [BLOCK_W-1:0] hit_block,
  input  logic [7:0]         hit_count,
  input  logic [1:0]         hit_chan,
  input  logic [BLOCK_W-1:0] hit_frame,
  input  logic               hit_remapped,

  input  logic               move_valid,
  input  logic [BLOCK_W-1:0] move_block,
  input  logic [1:0]         move_chan,
  input  logic [BLOCK_W-1:0] move_frame,

  input  logic [BLOCK_W-1:0] query_block,
  output logic               query_hit,
  output logic [1:0]         query_chan,
  output logic [BLOCK_W-1:0] query_frame,
  output logic               query_remapped,

  input  logic               offer_chan_valid,
  input  logic [1:0]         offer_chan,
  input  logic [1:0]         exclude_valid,
  input  logic [BLOCK_W-1:0] exclude_block0,
  input  logic [BLOCK_W-1:0] exclude_block1,
  output logic               offer_valid,
  output logic [BLOCK_W-1:0] offer_block,
  output logic [7:0]         offer_count,
  output logic [BLOCK_W-1:0] offer_frame,
  output logic               offer_remapped
);

  localparam int INDEX_W = $clog2(ENTRIES);

  logic [ENTRIES-1:0]              entry_valid;
  logic [ENTRIES-1:0][BLOCK_W-1:0] entry_block;
  logic [ENTRIES-1:0][7:0]         entry_count;
  logic [ENTRIES-1:0][1:0]         entry_chan;
  logic [ENTRIES-1:0][BLOCK_W-1:0] entry_frame;
  logic [ENTRIES-1:0]              entry_remapped;

  logic [ENTRIES-1:0]              hit_match;
  logic [ENTRIES-1:0]              move_match;
  logic [ENTRIES-1:0]              query_match;
  logic [ENTRIES-1:0]              eligible;
  logic [ENTRIES-1:0]              eligible_held;

  logic [2:0]                      halve_delay;
  logic                            halve_now;
  logic                            hit_counted;
  logic [7:0]                      hit_count_stored;
  logic                            move_same_block;
  logic [1:0]                      new_chan;
  logic [BLOCK_W-1:0]              new_frame;
  logic                            new_remapped;

  logic                            free_found;
  logic [INDEX_W-1:0]              free_index;
  logic [INDEX_W-1:0]              coldest_index;
  logic [7:0]                      coldest_count;
  logic [INDEX_W-1:0]              victim_index;
  logic                            insert;

  logic [ENTRIES-1:0][8:0]         hot_keys;
  logic [INDEX_W-1:0]              best_index;
  logic                            best_excluded;
  logic                            best_offered;

  logic                            query_present;
  logic [1:0]                      query_chan_found;
  logic [BLOCK_W-1:0]              query_frame_found;
  logic                            query_remapped_found;

  // Compare blocks with every entry
  for (genvar i = 0; i < ENTRIES; i++) begin : g_match
    assign hit_match[i] = entry_valid[i] && entry_block[i] == hit_block;
    assign move_match[i] = entry_valid[i] && entry_block[i] == move_block;
    assign query_match[i] = entry_valid[i] && entry_block[i] == query_block;
    assign eligible[i] = entry_valid[i]
                       && offer_chan_valid
                       && entry_chan[i] == offer_chan
                       && !(exclude_valid[0] && entry_block[i] == exclude_block0)
                       && !(exclude_valid[1] && entry_block[i] == exclude_block1);
  end

  // Delay the halving
  // The last hit carrying an estimate counted before the sketch sweep arrives
  // three cycles after halve_pulse. Halve the counts in that cycle, and that
  // estimate with them, so that no count escapes the halving.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halve_delay <= '0;
    end else begin
      halve_delay <= {halve_delay[1:0], halve_pulse};
    end
  end

  assign halve_now = halve_delay[2];

  // Prepare the hit
  // An estimate of zero marks a header the sketch did not count, so such a
  // hit refreshes the location only.
  assign hit_counted = hit_count != '0;
  assign hit_count_stored = halve_now ? hit_count >> 1 : hit_count;

  // Let a move win over a hit to its block
  // When hit and move name one block in one cycle, the entry takes the hit's
  // count and the move's location, because the hit read its location before
  // the update.
  assign move_same_block = move_valid && move_block == hit_block;
  assign new_chan = move_same_block ? move_chan : hit_chan;
  assign new_frame = move_same_block ? move_frame : hit_frame;
  assign new_remapped = move_same_block || hit_remapped;

  // Find the first free entry
  always_comb begin
    free_found = 1'b0;
    free_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_found = 1'b1;
        free_index = INDEX_W'(i);
      end
    end
  end

  // Find the coldest entry
  hot_list_tree #(
    .ENTRIES  (ENTRIES),
    .KEY_W    (8),
    .FIND_MAX (1'b0)
  ) u_coldest (
    .clk        (clk),
    .keys       (entry_count),
    .best_index (coldest_index)
  );

  // Register the coldest count
  always_ff @(posedge clk) begin
    coldest_count <= entry_count[coldest_index];
  end

  // Decide on an insertion
  // The coldest index and its count trail the entries by a few cycles, so a
  // full list can replace an entry whose count rose in those cycles. That
  // block then re-enters once its estimate reaches the threshold again.
  assign victim_index = free_found ? free_index : coldest_index;

  assign insert = hit_valid
               && !(|hit_match)
               && hit_counted
               && hit_count >= cfg_hot_threshold
               && (free_found || hit_count > coldest_count);

  // Update valid and count
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        entry_count[i] <= '0;
      end else if (insert && victim_index == INDEX_W'(i)) begin
        entry_valid[i] <= 1'b1;
        entry_count[i] <= hit_count_stored;
      end else if (hit_valid && hit_match[i] && hit_counted) begin
        entry_count[i] <= hit_count_stored;
      end else if (halve_now) begin
        entry_count[i] <= entry_count[i] >> 1;
      end
    end
  end

  // Update block and location
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (insert && victim_index == INDEX_W'(i)) begin
        entry_block[i] <= hit_block;
        entry_chan[i] <= new_chan;
        entry_frame[i] <= new_frame;
        entry_remapped[i] <= new_remapped;
      end else if (move_valid && move_match[i]) begin
        entry_chan[i] <= move_chan;
        entry_frame[i] <= move_frame;
        entry_remapped[i] <= 1'b1;
      end else if (hit_valid && hit_match[i]) begin
        entry_chan[i] <= hit_chan;
        entry_frame[i] <= hit_frame;
        entry_remapped[i] <= hit_remapped;
      end
    end
  end

  // Register offer eligibility
  always_ff @(posedge clk) begin
    eligible_held <= eligible;
  end

  // Find the hottest eligible entry
  for (genvar i = 0; i < ENTRIES; i++) begin : g_hot_key
    assign hot_keys[i] = {eligible_held[i], entry_count[i]};
  end

  hot_list_tree #(
    .ENTRIES  (ENTRIES),
    .KEY_W    (9),
    .FIND_MAX (1'b1)
  ) u_hottest (
    .clk        (clk),
    .keys       (hot_keys),
    .best_index (best_index)
  );

  // Check the winner again
  // The search trails the entries, so the winner is read back from its entry
  // and checked against this cycle's channel and exclusions. A block that was
  // excluded or moved while the search ran is then not offered.
  assign best_excluded = (exclude_valid[0] && entry_block[best_index] == exclude_block0)
                      || (exclude_valid[1] && entry_block[best_index] == exclude_block1);

  assign best_offered = entry_valid[best_index]
                     && offer_chan_valid
                     && entry_chan[best_index] == offer_chan
                     && !best_excluded;

  // Register the offer
  always_ff @(posedge clk) begin
    if (!rst_n || !best_offered) begin
      offer_valid <= 1'b0;
      offer_block <= '0;
      offer_count <= '0;
      offer_frame <= '0;
      offer_remapped <= 1'b0;
    end else begin
      offer_valid <= 1'b1;
      offer_block <= entry_block[best_index];
      offer_count <= entry_count[best_index];
      offer_frame <= entry_frame[best_index];
      offer_remapped <= entry_remapped[best_index];
    end
  end

  // Select the queried entry
  always_comb begin
    query_present = 1'b0;
    query_chan_found = '0;
    query_frame_found = '0;
    query_remapped_found = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (query_match[i]) begin
        query_present = 1'b1;
        query_chan_found = query_chan_found | entry_chan[i];
        query_frame_found = query_frame_found | entry_frame[i];
        query_remapped_found = query_remapped_found | entry_remapped[i];
      end
    end
  end

  // Register the query answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_hit <= 1'b0;
      query_chan <= '0;
      query_frame <= '0;
      query_remapped <= 1'b0;
    end else begin
      query_hit <= query_present;
      query_chan <= query_chan_found;
      query_frame <= query_frame_found;
      query_remapped <= query_remapped_found;
    end
  end

endmodule
