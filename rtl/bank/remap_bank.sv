// Remap bank partition

module remap_bank
  import rmc_pkg::*;
  import bank_pkg::*;
#(
  parameter int HOT_ENTRIES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]           scan_out,

  // requests from the ingress
  input  logic                 req_rd_valid,
  input  logic [HDR_W-1:0]     req_rd_hdr,
  input  logic                 req_wr_valid,
  input  logic [HDR_W-1:0]     req_wr_hdr,
  output logic                 req_credit,

  // redirected headers
  output logic                 out_valid,
  output logic [HDR_W-1:0]     out_hdr,
  output logic [1:0]           out_chan,
  input  logic                 out_credit,

  // table reads
  output logic                 miss_valid,
  output logic [MISS_ID_W-1:0] miss_id,
  output logic [BLOCK_W-1:0]   miss_block,
  input  logic                 fill_valid,
  input  logic [MISS_ID_W-1:0] fill_id,
  input  logic [63:0]          fill_entry,

  // configuration and status
  input  logic [7:0]           cfg_hot_threshold,
  input  logic [23:0]          cfg_epoch_cycles,
  input  logic                 ecc_inject_arm,
  input  logic [15:0]          ecc_inject_bits,
  output logic                 ecc_corrected,
  output logic                 ecc_detected,
  output logic                 bank_ready,

  // migration
  input  logic                 offer_chan_valid,
  input  logic [1:0]           offer_chan,
  output logic                 offer_valid,
  output logic [BLOCK_W-1:0]   offer_block,
  output logic [7:0]           offer_count,
  output logic [BLOCK_W-1:0]   offer_frame,
  output logic                 offer_remapped,
  input  logic                 watch_arm,
  input  logic                 watch_slot,
  input  logic [BLOCK_W-1:0]   watch_block,
  output logic                 watch_ack,
  output logic                 watch_refuse,
  output logic                 watch_resp_slot,
  output logic [1:0]           watch_chan,
  output logic [BLOCK_W-1:0]   watch_frame,
  output logic                 watch_remapped,
  output logic                 watch_cancel,
  output logic                 watch_cancel_slot,
  input  logic                 commit_req,
  input  logic                 commit_slot,
  input  logic [1:0]           commit_chan,
  input  logic [BLOCK_W-1:0]   commit_frame,
  output logic                 commit_ack,
  output logic                 commit_ack_slot,
  input  logic                 update_valid,
  input  logic                 update_slot,
  output logic [1:0]           slot_idle
);

  // registered inputs
  logic                    reset_n;
  logic                    rd_valid;
  logic [HDR_W-1:0]        rd_header;
  logic                    wr_valid;
  logic [HDR_W-1:0]        wr_header;
  logic                    credit_return;
  logic                    fill_seen;
  logic [MISS_ID_W-1:0]    fill_seen_id;
  logic [63:0]             fill_seen_entry;
  logic [7:0]              hot_threshold;
  logic [23:0]             epoch_cycles;
  logic                    inject_arm;
  logic [5:0]              inject_index0;
  logic                    inject_enable0;
  logic [5:0]              inject_index1;
  logic                    inject_enable1;
  logic                    offer_request_valid;
  logic [1:0]              offer_request_chan;
  logic                    arm_valid;
  logic                    arm_slot;
  logic [BLOCK_W-1:0]      arm_block;
  logic                    commit_valid;
  logic                    commit_seen_slot;
  location_t               commit_location;
  logic                    update_seen;
  logic                    update_seen_slot;

  // clear and ready
  logic                    clearing;
  logic [SET_W-1:0]        clear_set;
  logic                    clear_done;
  logic                    sketch_clear_done;

  // queue
  logic                    next_valid;
  logic [SLOT_W-1:0]       next_slot;
  logic [BLOCK_W-1:0]      next_block;
  logic                    next_count;
  logic                    issue_take;
  logic [SLOT_W-1:0]       stage_slot;
  logic [BLOCK_W-1:0]      stage_block;
  logic [HDR_W-1:0]        stage_header;
  logic [HDR_W-1:0]        result_header;
  logic [HDR_W-1:0]        drain_header;
  logic                    result_counted;
  logic [7:0]              result_count;

  // sketch
  logic                    count_valid;
  logic [BLOCK_W-1:0]      count_block;
  logic [7:0]              est_count;
  logic                    halve_pulse;
  logic                    estimate_valid;
  logic [SLOT_W-1:0]       estimate_slot;

  // lookup result
  logic                    result_valid;
  logic                    result_stale;
  logic [SLOT_W-1:0]       result_slot;
  logic [BLOCK_W-1:0]      result_block;
  logic                    result_hit;
  location_t               result_location;
  logic                    result_corrected;
  logic                    result_detected;
  logic                    result_first;

  // miss entries
  logic                    open_hit;
  logic                    open_closed;
  logic                    free_available;
  logic                    drain_valid;
  logic [SLOT_W-1:0]       drain_slot;
  logic                    drain_write;
  logic [1:0]              drain_slot_match;
  logic [BLOCK_W-1:0]      drain_frame;
  logic [1:0]              drain_chan;
  logic                    install_request;
  logic [MISS_ID_W-1:0]    install_entry;
  logic [BLOCK_W-1:0]      install_block;
  location_t               install_location;
  logic [MISS_ENTRIES-1:0] install_keep;
  logic                    install_written;
  logic [MISS_ID_W-1:0]    install_written_entry;

  // watch slots
  logic [1:0]              slot_active;
  logic [1:0][BLOCK_W-1:0] slot_block;
  logic [1:0][BLOCK_W-1:0] slot_block_next;
  logic [1:0]              slot_release;
  logic [1:0]              slot_holding;
  location_t [1:0]         slot_old_location;
  logic [1:0]              cancel_allowed;
  logic                    hold_full;
  logic                    release_valid;
  logic [HDR_W-1:0]        release_header;
  logic [1:0]              release_chan;
  logic                    update_pending;
  logic                    update_pending_slot;
  logic [BLOCK_W-1:0]      update_block;
  location_t               update_location;
  logic                    update_written;
  logic                    update_written_slot;
  logic                    arm_event;
  logic                    arm_event_slot;
  location_t               arm_event_location;
  logic                    move_event;
  logic                    move_event_slot;
  location_t               move_event_location;
  logic                    move_valid;
  logic [BLOCK_W-1:0]      move_block;
  logic [1:0]              move_chan;
  logic [BLOCK_W-1:0]      move_frame;
  logic                    query_hit;
  logic [1:0]              query_chan;
  logic [BLOCK_W-1:0]      query_frame;
  logic                    query_remapped;

  // dispatch
  logic [2:0]              outstanding_next;
  logic                    retire;
  logic                    flush;
  logic                    merge;
  logic                    allocate;
  logic                    drain_pop;
  logic                    hold_append;
  logic                    hold_append_slot;
  logic [HELD_W-1:0]       hold_append_fields;
  logic [1:0]              cancel;
  logic                    release_pop;
  logic                    free_pipe;
  logic                    free_drain;
  logic                    touch;
  logic                    hit_valid;
  logic [BLOCK_W-1:0]      hit_block;
  logic [7:0]              hit_count;
  logic [1:0]              hit_chan;
  logic [BLOCK_W-1:0]      hit_frame;
  logic                    hit_remapped;

  // The flow stitches the chains, so the RTL leaves them open.
  assign scan_out = '0;

  bank_input u_input (
    .clk                 (clk),
    .rst_n               (rst_n),
    .req_rd_valid        (req_rd_valid),
    .req_rd_hdr          (req_rd_hdr),
    .req_wr_valid        (req_wr_valid),
    .req_wr_hdr          (req_wr_hdr),
    .out_credit          (out_credit),
    .fill_valid          (fill_valid),
    .fill_id             (fill_id),
    .fill_entry          (fill_entry),
    .cfg_hot_threshold   (cfg_hot_threshold),
    .cfg_epoch_cycles    (cfg_epoch_cycles),
    .ecc_inject_arm      (ecc_inject_arm),
    .ecc_inject_bits     (ecc_inject_bits),
    .offer_chan_valid    (offer_chan_valid),
    .offer_chan          (offer_chan),
    .watch_arm           (watch_arm),
    .watch_slot          (watch_slot),
    .watch_block         (watch_block),
    .commit_req          (commit_req),
    .commit_slot         (commit_slot),
    .commit_chan         (commit_chan),
    .commit_frame        (commit_frame),
    .update_valid        (update_valid),
    .update_slot         (update_slot),
    .reset_n             (reset_n),
    .rd_valid            (rd_valid),
    .rd_header           (rd_header),
    .wr_valid            (wr_valid),
    .wr_header           (wr_header),
    .credit_return       (credit_return),
    .fill_seen           (fill_seen),
    .fill_seen_id        (fill_seen_id),
    .fill_seen_entry     (fill_seen_entry),
    .hot_threshold       (hot_threshold),
    .epoch_cycles        (epoch_cycles),
    .inject_arm          (inject_arm),
    .inject_index0       (inject_index0),
    .inject_enable0      (inject_enable0),
    .inject_index1       (inject_index1),
    .inject_enable1      (inject_enable1),
    .offer_request_valid (offer_request_valid),
    .offer_request_chan  (offer_request_chan),
    .arm_valid           (arm_valid),
    .arm_slot            (arm_slot),
    .arm_block           (arm_block),
    .commit_valid        (commit_valid),
    .commit_seen_slot    (commit_seen_slot),
    .commit_location     (commit_location),
    .update_seen         (update_seen),
    .update_seen_slot    (update_seen_slot)
  );

  bank_clear u_clear (
    .clk        (clk),
    .reset_n    (reset_n),
    .clearing   (clearing),
    .clear_set  (clear_set),
    .clear_done (clear_done)
  );

  // Hold lookups off until both the ways and the sketch rows are clear.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_ready <= 1'b0;
    end else begin
      bank_ready <= clear_done && sketch_clear_done;
    end
  end

  bank_queue u_queue (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_enable     (scan_en),
    .rd_valid        (rd_valid),
    .rd_header       (rd_header),
    .wr_valid        (wr_valid),
    .wr_header       (wr_header),
    .next_valid      (next_valid),
    .next_slot       (next_slot),
    .next_block      (next_block),
    .next_count      (next_count),
    .issue_take      (issue_take),
    .flush           (flush),
    .retire          (retire),
    .stage_slot      (stage_slot),
    .stage_header    (stage_header),
    .drain_slot      (drain_slot),
    .drain_header    (drain_header),
    .hit_slot        (result_slot),
    .hit_counted     (result_counted),
    .hit_count       (result_count),
    .estimate_valid  (estimate_valid),
    .estimate_slot   (estimate_slot),
    .estimate        (est_count),
    .free_pipe       (free_pipe),
    .free_pipe_slot  (result_slot),
    .free_drain      (free_drain),
    .free_drain_slot (drain_slot),
    .req_credit      (req_credit)
  );

  // Read the header for stage 5 a cycle early, so that only the block number rides the SRAM stages.
  always_ff @(posedge clk) begin
    result_header <= stage_header;
  end

  bank_lookup u_lookup (
    .clk                   (clk),
    .reset_n               (reset_n),
    .ready                 (bank_ready),
    .clearing              (clearing),
    .clear_set             (clear_set),
    .next_valid            (next_valid),
    .next_slot             (next_slot),
    .next_block            (next_block),
    .next_count            (next_count),
    .issue_take            (issue_take),
    .flush                 (flush),
    .count_valid           (count_valid),
    .count_block           (count_block),
    .estimate_valid        (estimate_valid),
    .estimate_slot         (estimate_slot),
    .update_pending        (update_pending),
    .update_slot           (update_pending_slot),
    .update_block          (update_block),
    .update_location       (update_location),
    .update_written        (update_written),
    .update_written_slot   (update_written_slot),
    .install_request       (install_request),
    .install_entry         (install_entry),
    .install_block         (install_block),
    .install_location      (install_location),
    .install_keep          (install_keep),
    .install_written       (install_written),
    .install_written_entry (install_written_entry),
    .inject_arm            (inject_arm),
    .inject_index0         (inject_index0),
    .inject_enable0        (inject_enable0),
    .inject_index1         (inject_index1),
    .inject_enable1        (inject_enable1),
    .result_valid          (result_valid),
    .result_stale          (result_stale),
    .result_slot           (result_slot),
    .result_block          (result_block),
    .result_hit            (result_hit),
    .result_location       (result_location),
    .result_corrected      (result_corrected),
    .result_detected       (result_detected),
    .result_first          (result_first),
    .stage_slot            (stage_slot),
    .stage_block           (stage_block),
    .touch                 (touch)
  );

  bank_sketch u_sketch (
    .clk              (clk),
    .rst_n            (reset_n),
    .count_valid      (count_valid),
    .count_block      (count_block),
    .est_count        (est_count),
    .halve_pulse      (halve_pulse),
    .clear_done       (sketch_clear_done),
    .cfg_epoch_cycles (epoch_cycles)
  );

  bank_miss u_miss (
    .clk                   (clk),
    .reset_n               (reset_n),
    .stage_block           (stage_block),
    .lookup_block          (result_block),
    .open_hit              (open_hit),
    .open_closed             (open_closed),
    .free_available        (free_available),
    .merge                 (merge),
    .allocate              (allocate),
    .lookup_slot           (result_slot),
    .lookup_write          (result_header[OP_WRITE_BIT]),
    .drain_valid           (drain_valid),
    .drain_slot            (drain_slot),
    .drain_write           (drain_write),
    .drain_slot_match      (drain_slot_match),
    .drain_frame           (drain_frame),
    .drain_chan            (drain_chan),
    .drain_pop             (drain_pop),
    .fill_valid            (fill_seen),
    .fill_id               (fill_seen_id),
    .fill_entry            (fill_seen_entry),
    .slot_active           (slot_active),
    .slot_block_next       (slot_block_next),
    .arm_event             (arm_event),
    .arm_slot              (arm_event_slot),
    .arm_location          (arm_event_location),
    .move_event            (move_event),
    .move_slot             (move_event_slot),
    .move_location         (move_event_location),
    .install_request       (install_request),
    .install_entry         (install_entry),
    .install_block         (install_block),
    .install_location      (install_location),
    .install_keep          (install_keep),
    .install_written       (install_written),
    .install_written_entry (install_written_entry),
    .miss_valid            (miss_valid),
    .miss_id               (miss_id),
    .miss_block            (miss_block)
  );

  bank_watch u_watch (
    .clk                 (clk),
    .reset_n             (reset_n),
    .test_enable         (scan_en),
    .arm_valid           (arm_valid),
    .arm_slot            (arm_slot),
    .arm_block           (arm_block),
    .query_hit           (query_hit),
    .query_location      ('{frame: query_frame, chan: query_chan, remapped: query_remapped}),
    .outstanding_next    (outstanding_next),
    .credit_return       (credit_return),
    .commit_valid        (commit_valid),
    .commit_slot         (commit_seen_slot),
    .commit_location     (commit_location),
    .update_valid        (update_seen),
    .update_slot         (update_seen_slot),
    .slot_active         (slot_active),
    .slot_block          (slot_block),
    .slot_block_next     (slot_block_next),
    .slot_release        (slot_release),
    .slot_holding        (slot_holding),
    .slot_old_location   (slot_old_location),
    .cancel_allowed      (cancel_allowed),
    .hold_full           (hold_full),
    .hold_append         (hold_append),
    .hold_append_slot    (hold_append_slot),
    .hold_append_fields  (hold_append_fields),
    .cancel              (cancel),
    .release_pop         (release_pop),
    .release_valid       (release_valid),
    .release_header      (release_header),
    .release_chan        (release_chan),
    .update_pending      (update_pending),
    .update_pending_slot (update_pending_slot),
    .update_block        (update_block),
    .update_location     (update_location),
    .update_written      (update_written),
    .update_written_slot (update_written_slot),
    .arm_event           (arm_event),
    .arm_event_slot      (arm_event_slot),
    .arm_event_location  (arm_event_location),
    .move_event          (move_event),
    .move_event_slot     (move_event_slot),
    .move_event_location (move_event_location),
    .move_valid          (move_valid),
    .move_block          (move_block),
    .move_chan           (move_chan),
    .move_frame          (move_frame),
    .watch_ack           (watch_ack),
    .watch_refuse        (watch_refuse),
    .watch_resp_slot     (watch_resp_slot),
    .watch_chan          (watch_chan),
    .watch_frame         (watch_frame),
    .watch_remapped      (watch_remapped),
    .watch_cancel        (watch_cancel),
    .watch_cancel_slot   (watch_cancel_slot),
    .commit_ack          (commit_ack),
    .commit_ack_slot     (commit_ack_slot),
    .slot_idle           (slot_idle)
  );

  bank_dispatch u_dispatch (
    .clk                (clk),
    .reset_n            (reset_n),
    .stage_block        (stage_block),
    .result_valid       (result_valid),
    .result_stale       (result_stale),
    .result_block       (result_block),
    .result_header      (result_header),
    .result_hit         (result_hit),
    .result_location    (result_location),
    .result_corrected   (result_corrected),
    .result_detected    (result_detected),
    .result_first       (result_first),
    .result_counted     (result_counted),
    .result_count       (result_count),
    .est_count          (est_count),
    .open_hit           (open_hit),
    .open_closed          (open_closed),
    .free_available     (free_available),
    .drain_valid        (drain_valid),
    .drain_write        (drain_write),
    .drain_slot_match   (drain_slot_match),
    .drain_frame        (drain_frame),
    .drain_chan         (drain_chan),
    .drain_header       (drain_header),
    .slot_active        (slot_active),
    .slot_block_next    (slot_block_next),
    .slot_release       (slot_release),
    .slot_holding       (slot_holding),
    .slot_old_location  (slot_old_location),
    .cancel_allowed     (cancel_allowed),
    .hold_full          (hold_full),
    .release_valid      (release_valid),
    .release_header     (release_header),
    .release_chan       (release_chan),
    .credit_return      (credit_return),
    .outstanding_next   (outstanding_next),
    .retire             (retire),
    .flush              (flush),
    .merge              (merge),
    .allocate           (allocate),
    .drain_pop          (drain_pop),
    .hold_append        (hold_append),
    .hold_append_slot   (hold_append_slot),
    .hold_append_fields (hold_append_fields),
    .cancel             (cancel),
    .release_pop        (release_pop),
    .free_pipe          (free_pipe),
    .free_drain         (free_drain),
    .touch              (touch),
    .out_valid          (out_valid),
    .out_hdr            (out_hdr),
    .out_chan           (out_chan),
    .hit_valid          (hit_valid),
    .hit_block          (hit_block),
    .hit_count          (hit_count),
    .hit_chan           (hit_chan),
    .hit_frame          (hit_frame),
    .hit_remapped       (hit_remapped),
    .ecc_corrected      (ecc_corrected),
    .ecc_detected       (ecc_detected)
  );

  bank_hot_list #(
    .ENTRIES (HOT_ENTRIES)
  ) u_hot_list (
    .clk               (clk),
    .rst_n             (reset_n),
    .cfg_hot_threshold (hot_threshold),
    .halve_pulse       (halve_pulse),
    .hit_valid         (hit_valid),
    .hit_block         (hit_block),
    .hit_count         (hit_count),
    .hit_chan          (hit_chan),
    .hit_frame         (hit_frame),
    .hit_remapped      (hit_remapped),
    .move_valid        (move_valid),
    .move_block        (move_block),
    .move_chan         (move_chan),
    .move_frame        (move_frame),
    .query_block       (arm_block),
    .query_hit         (query_hit),
    .query_chan        (query_chan),
    .query_frame       (query_frame),
    .query_remapped    (query_remapped),
    .offer_chan_valid  (offer_request_valid),
    .offer_chan        (offer_request_chan),
    .exclude_valid     (slot_active),
    .exclude_block0    (slot_block[0]),
    .exclude_block1    (slot_block[1]),
    .offer_valid       (offer_valid),
    .offer_block       (offer_block),
    .offer_count       (offer_count),
    .offer_frame       (offer_frame),
    .offer_remapped    (offer_remapped)
  );

endmodule
