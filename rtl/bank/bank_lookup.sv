// Remap bank lookup pipeline

module bank_lookup
  import rmc_pkg::*;
  import bank_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    ready,
  input  logic                    clearing,
  input  logic [SET_W-1:0]        clear_set,

  // issue from the queue
  input  logic                    next_valid,
  input  logic [SLOT_W-1:0]       next_slot,
  input  logic [BLOCK_W-1:0]      next_block,
  input  logic                    next_count,
  output logic                    issue_take,
  input  logic                    flush,

  // sketch count
  output logic                    count_valid,
  output logic [BLOCK_W-1:0]      count_block,
  output logic                    estimate_valid,
  output logic [SLOT_W-1:0]       estimate_slot,

  // bank update write
  input  logic                    update_pending,
  input  logic                    update_slot,
  input  logic [BLOCK_W-1:0]      update_block,
  input  location_t               update_location,
  output logic                    update_written,
  output logic                    update_written_slot,

  // fill install
  input  logic                    install_request,
  input  logic [MISS_ID_W-1:0]    install_entry,
  input  logic [BLOCK_W-1:0]      install_block,
  input  location_t               install_location,
  input  logic [MISS_ENTRIES-1:0] install_keep,
  output logic                    install_written,
  output logic [MISS_ID_W-1:0]    install_written_entry,

  // error injection
  input  logic                    inject_arm,
  input  logic [5:0]              inject_index0,
  input  logic                    inject_enable0,
  input  logic [5:0]              inject_index1,
  input  logic                    inject_enable1,

  // stage 5 result
  output logic                    result_valid,
  output logic                    result_stale,
  output logic [SLOT_W-1:0]       result_slot,
  output logic [BLOCK_W-1:0]      result_block,
  output logic                    result_hit,
  output location_t               result_location,
  output logic                    result_corrected,
  output logic                    result_detected,
  output logic                    result_first,
  output logic [SLOT_W-1:0]       stage_slot,
  output logic [BLOCK_W-1:0]      stage_block,
  input  logic                    touch
);

  // stage registers
  logic                     s3_valid;
  logic                     s3_update;
  logic [SLOT_W-1:0]        s3_slot;
  logic [BLOCK_W-1:0]       s3_block;

  logic                     s4_valid;
  logic                     s4_update;
  logic                     s4_stale;
  logic [SLOT_W-1:0]        s4_slot;
  logic [BLOCK_W-1:0]       s4_block;
  logic [WAYS-1:0][CODE_W-1:0]  s4_code;
  logic [WAYS-1:0][CHECK_W-1:0] s4_syndrome;
  logic [WAYS-1:0]          s4_parity;

  logic                     s5_valid;
  logic                     s5_update;
  logic                     s5_stale;
  logic [SLOT_W-1:0]        s5_slot;
  logic [BLOCK_W-1:0]       s5_block;
  logic                     s5_hit;
  logic [1:0]               s5_way;
  location_t                s5_location;
  logic                     s5_corrected;
  logic                     s5_detected;

  // first-pass tracking for the sketch estimate
  logic [2:0]               first_valid;
  logic [2:0][SLOT_W-1:0]   first_slot;

  // way port
  logic                     update_write;
  logic                     install_write;
  logic                     way_write;
  logic [SET_W-1:0]         write_set;
  logic [1:0]               write_way;
  logic                     issue_update;
  logic                     issue_header;
  logic                     issue_any;
  logic [BLOCK_W-1:0]       issue_block;
  logic                     update_in_flight;
  logic [WAYS-1:0]          way_ce;
  logic [WAYS-1:0]          way_we;
  logic [SET_W-1:0]         way_addr;
  logic [CODE_W-1:0]        way_wdata;
  logic [WAYS-1:0][CODE_W-1:0]  way_rdata;
  logic [WAYS-1:0][CHECK_W-1:0] way_syndrome;
  logic [WAYS-1:0]          way_parity;

  // stage 4 decode
  logic [WAYS-1:0][DATA_W-1:0] way_data;
  logic [WAYS-1:0]          way_corrected;
  logic [WAYS-1:0]          way_detected;
  logic [WAYS-1:0]          way_match;
  logic [WAYS-1:0]          way_first;
  logic [DATA_W-1:0]        hit_data;
  logic                     lookup_hit;
  logic [1:0]               lookup_way;

  // install register
  logic                     install_valid;
  logic [MISS_ID_W-1:0]     install_held_entry;
  logic [SET_W-1:0]         install_set;
  logic [CACHE_TAG_W-1:0]   install_tag;
  location_t                install_held_location;
  logic [1:0]               install_way;
  logic                     install_load;

  // entry encode
  logic [DATA_W-1:0]        write_entry;
  logic [CODE_W-1:0]        write_code;
  logic                     inject_armed;
  logic [5:0]               inject_held_index0;
  logic                     inject_held_enable0;
  logic [5:0]               inject_held_index1;
  logic                     inject_held_enable1;
  logic [CODE_W-1:0]        inject_mask;

  // replacement
  logic [2:0]               plru [256];
  logic [SET_W-1:0]         plru_read_set;
  logic [2:0]               plru_stored;
  logic [2:0]               plru_bits;
  logic [1:0]               plru_victim;
  logic                     plru_write;
  logic [SET_W-1:0]         plru_write_set;
  logic [1:0]               plru_write_way;
  logic                     plru_pending;
  logic [SET_W-1:0]         plru_pending_set;
  logic [1:0]               plru_pending_way;

  // port arbitration
  assign update_in_flight = (s3_valid && s3_update) || (s4_valid && s4_update) || (s5_valid && s5_update);
  assign update_write = s5_valid && s5_update && !s5_stale;

  // Hold fill installs back while a bank update is pending, so that no other write lands between its read and its write.
  assign install_write = install_valid && install_keep[install_held_entry] && !update_pending && !clearing;

  assign way_write = update_write || install_write;
  // An update in stage 5 keeps its request pending, which blocks installs, so the stage flag alone can steer the write.
  assign write_set = s5_update ? s5_block[SET_W-1:0] : install_set;
  assign write_way = s5_update ? s5_way : install_way;

  assign issue_update = ready && !clearing && !way_write && update_pending && !update_in_flight;
  assign issue_header = ready && !clearing && !way_write && !issue_update && next_valid;
  assign issue_any = issue_update || issue_header;
  assign issue_block = issue_update ? update_block : next_block;
  assign issue_take = issue_header;

  assign count_valid = issue_header && next_count;
  assign count_block = next_block;

  // encode the entry to write
  assign write_entry = s5_update ? entry_data(cache_tag(s5_block), update_location)
                                    : entry_data(install_tag, install_held_location);

  secded_encode u_encode (
    .data (write_entry),
    .code (write_code)
  );

  always_comb begin
    inject_mask = '0;
    if (inject_held_enable0) begin
      inject_mask[inject_held_index0] = 1'b1;
    end
    if (inject_held_enable1) begin
      inject_mask[inject_held_index1] = 1'b1;
    end
  end

  // drive the ways
  assign way_addr = clearing ? clear_set : (way_write ? write_set : issue_block[SET_W-1:0]);

  always_comb begin
    if (clearing) begin
      way_wdata = '0;
    end else if (install_write && inject_armed) begin
      way_wdata = write_code ^ inject_mask;
    end else begin
      way_wdata = write_code;
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : way
    assign way_we[w] = clearing || (way_write && (write_way == 2'(w)));
    assign way_ce[w] = way_we[w] || issue_any;

    sram_256x64 u_sram (
      .clk   (clk),
      .ce    (way_ce[w]),
      .we    (way_we[w]),
      .addr  (way_addr),
      .wdata (way_wdata),
      .rdata (way_rdata[w])
    );

    secded_syndrome u_syndrome (
      .code     (way_rdata[w]),
      .syndrome (way_syndrome[w]),
      .parity   (way_parity[w])
    );

    secded_correct u_correct (
      .code      (s4_code[w]),
      .syndrome  (s4_syndrome[w]),
      .parity    (s4_parity[w]),
      .data      (way_data[w]),
      .corrected (way_corrected[w]),
      .detected  (way_detected[w])
    );

    // A way with a double error is treated as invalid.
    assign way_match[w] = way_data[w][0] && !way_detected[w] && (way_data[w][20:1] == cache_tag(s4_block));
  end

  // pick the hit way
  assign lookup_hit = |way_match;

  // Select the hit entry by the lowest matching way in one-hot form, which is shallower than the encoded way. A miss leaves the location zero, and nothing reads it.
  always_comb begin
    hit_data = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_first[w] = way_match[w];
      for (int v = 0; v < w; v++) begin
        if (way_match[v]) begin
          way_first[w] = 1'b0;
        end
      end
      if (way_first[w]) begin
        hit_data = hit_data | way_data[w];
      end
    end
  end

  always_comb begin
    lookup_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_match[w]) begin
        lookup_way = 2'(w);
      end
    end
  end

  // stage control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      first_valid <= '0;
    end else begin
      s3_valid <= issue_any && !flush;
      s4_valid <= s3_valid && !flush;
      s5_valid <= s4_valid && !flush;
      first_valid <= {first_valid[1:0], count_valid};
    end
  end

  // Mark a lookup stale when a way write hits the set it has already read, so that stage 5 replays it.
  always_ff @(posedge clk) begin
    s3_update <= issue_update;
    s3_slot <= issue_update ? SLOT_W'(update_slot) : next_slot;
    s3_block <= issue_block;

    s4_update <= s3_update;
    s4_slot <= s3_slot;
    s4_block <= s3_block;
    s4_stale <= way_write && (write_set == s3_block[SET_W-1:0]);
    s4_code <= way_rdata;
    s4_syndrome <= way_syndrome;
    s4_parity <= way_parity;

    s5_update <= s4_update;
    s5_slot <= s4_slot;
    s5_block <= s4_block;
    s5_stale <= s4_stale || (way_write && (write_set == s4_block[SET_W-1:0]));
    s5_hit <= lookup_hit;
    s5_way <= (lookup_hit || !s4_update) ? lookup_way : plru_victim;
    s5_location <= decode_location(hit_data);
    s5_corrected <= |way_corrected;
    s5_detected <= |way_detected;

    first_slot <= {first_slot[1:0], next_slot};
  end

  // results
  assign result_valid = s5_valid && !s5_update;
  assign result_stale = s5_stale;
  assign result_slot = s5_slot;
  assign result_block = s5_block;
  assign result_hit = s5_hit;
  assign result_location = s5_location;
  assign result_corrected = s5_corrected;
  assign result_detected = s5_detected;
  assign result_first = first_valid[2] && (first_slot[2] == s5_slot);
  assign stage_slot = s4_slot;
  assign stage_block = s4_block;
  assign estimate_valid = first_valid[2];
  assign estimate_slot = first_slot[2];

  assign update_written = update_write;
  assign update_written_slot = s5_slot[0];

  // read the replacement bits
  // Steer the replacement read by the stage flag alone, so that a flushed update only delays an install by a cycle.
  assign plru_read_set = s4_update ? s4_block[SET_W-1:0] : install_block[SET_W-1:0];
  assign plru_stored = plru[plru_read_set];

  // Apply the pending replacement write to the bits read, since the table takes it a cycle late.
  always_comb begin
    plru_bits = plru_stored;
    if (plru_pending && plru_pending_set == plru_read_set) begin
      plru_bits = plru_touch(plru_stored, plru_pending_way);
    end
  end

  assign plru_victim = plru_bits[0] ? {1'b1, plru_bits[2]} : {1'b0, plru_bits[1]};

  // load the install register
  assign install_load = install_request && !install_valid && !s4_update;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      install_valid <= 1'b0;
    end else if (install_load) begin
      install_valid <= 1'b1;
    end else if (install_write || !install_keep[install_held_entry]) begin
      install_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (install_load) begin
      install_held_entry <= install_entry;
      install_set <= cache_set(install_block);
      install_tag <= cache_tag(install_block);
      install_held_location <= install_location;
      install_way <= plru_victim;
    end
  end

  assign install_written = install_write;
  assign install_written_entry = install_held_entry;

  // arm and apply error injection
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_armed <= 1'b0;
    end else if (inject_arm) begin
      inject_armed <= 1'b1;
    end else if (install_write) begin
      inject_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_arm) begin
      inject_held_index0 <= inject_index0;
      inject_held_enable0 <= inject_enable0;
      inject_held_index1 <= inject_index1;
      inject_held_enable1 <= inject_enable1;
    end
  end

  // Register the replacement write, because the touch is decided late in stage 5.
  assign plru_write = way_write || touch;
  assign plru_write_set = way_write ? write_set : s5_block[SET_W-1:0];
  assign plru_write_way = way_write ? write_way : s5_way;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      plru_pending <= 1'b0;
    end else begin
      plru_pending <= plru_write;
    end
  end

  always_ff @(posedge clk) begin
    plru_pending_set <= plru_write_set;
    plru_pending_way <= plru_write_way;
  end

  // update replacement state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int s = 0; s < 256; s++) begin
        plru[s] <= '0;
      end
    end else if (plru_pending) begin
      plru[plru_pending_set] <= plru_touch(plru[plru_pending_set], plru_pending_way);
    end
  end

endmodule
