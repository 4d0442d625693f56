// Block migration controller

module rmc_migration
  import rmc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // configuration and status
  input  logic                 cfg_mig_enable,
  input  logic [BLOCK_W-1:0]   cfg_table_base,
  output logic                 mig_active,
  output logic                 mig_done_pulse,
  output logic                 mig_cancel_pulse,

  // load monitor
  input  logic                 source_valid,
  input  logic [1:0]           source_chan,
  input  logic                 target_valid,
  input  logic [1:0]           target_chan,

  // free list
  output logic                 alloc_valid,
  output logic [1:0]           alloc_chan,
  input  logic                 alloc_grant,
  input  logic                 alloc_refuse,
  input  logic                 alloc_frame_valid,
  input  logic [BLOCK_W-1:0]   alloc_frame,
  output logic                 return_valid,
  output logic                 return_write,
  output logic [1:0]           return_chan,
  output logic [BLOCK_W-1:0]   return_frame,
  input  logic                 return_grant,

  // banks
  output logic                 offer_chan_valid,
  output logic [1:0]           offer_chan,
  input  logic [3:0]           offer_valid,
  input  logic [4*BLOCK_W-1:0] offer_block,
  input  logic [4*8-1:0]       offer_count,

  output logic [3:0]           watch_arm,
  output logic                 watch_slot,
  output logic [BLOCK_W-1:0]   watch_block,
  input  logic [3:0]           watch_ack,
  input  logic [3:0]           watch_refuse,
  input  logic [3:0]           watch_resp_slot,
  input  logic [4*2-1:0]       watch_chan,
  input  logic [4*BLOCK_W-1:0] watch_frame,
  input  logic [3:0]           watch_remapped,
  input  logic [3:0]           watch_cancel,
  input  logic [3:0]           watch_cancel_slot,
  input  logic [4*2-1:0]       slot_idle,

  output logic [3:0]           commit_req,
  output logic                 commit_slot,
  output logic [1:0]           commit_chan,
  output logic [BLOCK_W-1:0]   commit_frame,
  input  logic [3:0]           commit_ack,
  input  logic [3:0]           commit_ack_slot,
  output logic [3:0]           update_valid,
  output logic                 update_slot,

  // crossbar
  output logic                 mig_req_valid,
  output logic [1:0]           mig_req_chan,
  output logic [HDR_W-1:0]     mig_req_hdr,
  input  logic                 mig_req_grant,
  output logic                 mig_read_valid,
  output logic [1:0]           mig_read_chan,
  output logic [HDR_W-1:0]     mig_read_hdr,
  input  logic                 mig_read_grant,

  // table unit
  output logic                 copy_phase_request,
  output logic                 copy_phase_active,
  input  logic                 table_turn_done,

  // return router
  input  logic                 ret_copy_valid,
  input  logic                 ret_copy_buffer,
  input  logic [5:0]           ret_copy_line,
  input  logic [1:0]           ret_copy_beat,
  input  logic [127:0]         ret_copy_data,

  // write data port
  output logic                 mig_wr_valid,
  input  logic                 mig_wr_ready,
  output logic [1:0]           mig_wr_chan,
  output logic [TAG_W-1:0]     mig_wr_tag,
  output logic [1:0]           mig_wr_beat,
  output logic [15:0]          mig_wr_strb,
  output logic [127:0]         mig_wr_data
);

  localparam int SETTLE_CYCLES = 8;
  localparam int BEAT_QUEUE_DEPTH = 4;

  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_TABLE = 2'd2;

  // Registered offers
  logic [3:0]           offer_valid_q;
  logic [4*BLOCK_W-1:0] offer_block_q;
  logic [4*8-1:0]       offer_count_q;
  logic [3:0]           offer_valid_q2;
  logic [4*BLOCK_W-1:0] offer_block_q2;
  logic [4*8-1:0]       offer_count_q2;
  logic                 table_turn_done_q;

  // Offer choice
  logic [3:0]           offer_free;
  logic [3:0]           settle_q;
  logic                 pair_valid_q [2];
  logic [1:0]           pair_bank_q [2];
  logic [BLOCK_W-1:0]   pair_block_q [2];
  logic [7:0]           pair_count_q [2];
  logic                 pick_valid_q;
  logic [1:0]           pick_bank_q;
  logic [BLOCK_W-1:0]   pick_block_q;
  logic                 start_ready;
  logic                 start_any;
  logic [1:0]           start;

  // Slot interface
  logic [1:0]           slot_alloc_request;
  logic [1:0]           slot_arm_request;
  logic [1:0]           slot_phase_wait;
  logic [1:0]           slot_reading;
  logic [1:0]           slot_read_request;
  logic [1:0]           slot_write_request;
  logic [1:0]           slot_commit_request;
  logic [1:0]           slot_table_request;
  logic [1:0]           slot_update_request;
  logic [1:0]           slot_return_request;
  logic [1:0]           slot_return_write;
  logic [1:0]           slot_return_chan [2];
  logic [BLOCK_W-1:0]   slot_return_frame [2];
  logic [1:0]           slot_busy;
  logic [1:0]           slot_done;
  logic [1:0]           slot_cancelled;
  logic [1:0]           slot_bank [2];
  logic [BLOCK_W-1:0]   slot_block [2];
  logic [1:0]           slot_target [2];
  logic [BLOCK_W-1:0]   slot_frame [2];
  logic [1:0]           slot_old_chan [2];
  logic [BLOCK_W-1:0]   slot_old_frame [2];
  logic [LINE_W-1:0]    slot_table_line [2];
  logic [1:0]           slot_table_chan [2];
  logic [5:0]           slot_read_line [2];
  logic [5:0]           slot_write_line [2];

  logic [1:0]           slot_alloc_grant;
  logic [1:0]           slot_alloc_refuse;
  logic [1:0]           slot_frame_valid;
  logic [1:0]           slot_arm_sent;
  logic [1:0]           slot_ack;
  logic [1:0]           slot_refuse;
  logic [1:0]           slot_cancel;
  logic [1:0]           slot_ack_chan [2];
  logic [BLOCK_W-1:0]   slot_ack_frame [2];
  logic [1:0]           slot_ack_remapped;
  logic [1:0]           slot_bank_idle;
  logic [1:0]           slot_phase_start;
  logic [1:0]           slot_copy_beat;
  logic [1:0]           slot_read_loaded;
  logic [1:0]           slot_read_granted;
  logic [1:0]           slot_write_loaded;
  logic [1:0]           slot_write_granted;
  logic [1:0]           slot_write_beat_sent;
  logic [1:0]           slot_header_waiting;
  logic [1:0]           slot_commit_sent;
  logic [1:0]           slot_commit_ack;
  logic [1:0]           slot_table_loaded;
  logic [1:0]           slot_table_granted;
  logic [1:0]           slot_update_sent;
  logic [1:0]           slot_return_granted;

  // Free list ownership
  logic                 alloc_outstanding_q;
  logic                 alloc_owner_q;
  logic                 alloc_slot;
  logic                 return_slot;

  // Copy phase
  logic [1:0]           request_age_q;
  logic                 phase_start;

  // Request header
  logic                 mig_req_slot_q;
  logic [1:0]           mig_req_kind_q;
  logic                 load_enable;
  logic [2:0]           beat_queue_count;
  logic                 beat_queue_room;
  logic [3:0]           choice;
  logic [1:0]           candidate_chan [4];
  logic [LINE_W-1:0]    candidate_line [4];
  logic [TAG_W-1:0]     candidate_tag [4];
  logic                 load_valid;
  logic                 load_slot;
  logic [1:0]           load_kind;
  logic [1:0]           load_chan;
  logic [LINE_W-1:0]    load_line;
  logic [TAG_W-1:0]     load_tag;
  logic                 mig_read_slot_q;
  logic                 read_load_enable;
  logic                 read_load_valid;
  logic                 read_load_slot;
  logic                 grant_write;
  logic                 grant_table;

  // Staging buffers
  logic [1:0]           buffer_read;
  logic [7:0]           buffer_addr;
  logic [127:0]         buffer_rdata [2];
  logic                 beat_sent_valid;
  logic                 beat_sent_slot;
  logic                 beat_sent_table;

  // Register the offers and the turn signal
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid_q <= '0;
      table_turn_done_q <= 1'b0;
    end else begin
      offer_valid_q <= offer_valid;
      table_turn_done_q <= table_turn_done;
    end
  end

  always_ff @(posedge clk) begin
    offer_block_q <= offer_block;
    offer_count_q <= offer_count;
  end

  // Register the offers a second time, with no logic between the two stages. The first stage stands
  // at the banks' pins and the second beside the compare below, so that the wire across the core and
  // the compare fall in different cycles. The offers lag the banks by one more cycle; the settle count
  // below covers it, and the bank refuses an arm whose block has left its hot list or is held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid_q2 <= '0;
    end else begin
      offer_valid_q2 <= offer_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    offer_block_q2 <= offer_block_q;
    offer_count_q2 <= offer_count_q;
  end

  // Name the loaded channel to the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_chan_valid <= 1'b0;
      offer_chan <= 2'd0;
    end else begin
      offer_chan_valid <= cfg_mig_enable && source_valid;
      offer_chan <= source_chan;
    end
  end

  // Let the offers settle after the channel changes or a slot starts or ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= 4'(SETTLE_CYCLES);
    end else if (start_any || slot_return_granted != 2'b00 || offer_chan != source_chan || !offer_chan_valid) begin
      settle_q <= 4'(SETTLE_CYCLES);
    end else if (settle_q != 4'd0) begin
      settle_q <= settle_q - 4'd1;
    end
  end

  // Drop offers of blocks that a slot already holds
  for (genvar b = 0; b < 4; b++) begin : g_offer
    logic held0;
    logic held1;

    assign held0 = slot_busy[0] && slot_block[0] == offer_block_q2[BLOCK_W*b +: BLOCK_W];
    assign held1 = slot_busy[1] && slot_block[1] == offer_block_q2[BLOCK_W*b +: BLOCK_W];
    assign offer_free[b] = offer_valid_q2[b] && !held0 && !held1;
  end

  // Pick the hotter offer of each bank pair
  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic       upper;
    logic [7:0] count_lower;
    logic [7:0] count_upper;

    assign count_lower = offer_count_q2[8*(2*p) +: 8];
    assign count_upper = offer_count_q2[8*(2*p+1) +: 8];
    assign upper = offer_free[2*p+1] && (!offer_free[2*p] || count_upper > count_lower);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_valid_q[p] <= 1'b0;
      end else begin
        pair_valid_q[p] <= offer_free[2*p] || offer_free[2*p+1];
      end
    end

    always_ff @(posedge clk) begin
      pair_bank_q[p] <= upper ? 2'(2*p+1) : 2'(2*p);
      pair_block_q[p] <= offer_block_q2[BLOCK_W*(2*p+(upper ? 1 : 0)) +: BLOCK_W];
      pair_count_q[p] <= upper ? count_upper : count_lower;
    end
  end

  // Pick the hottest offer, the lowest bank on a tie
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= pair_valid_q[0] || pair_valid_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid_q[1] && (!pair_valid_q[0] || pair_count_q[1] > pair_count_q[0])) begin
      pick_bank_q <= pair_bank_q[1];
      pick_block_q <= pair_block_q[1];
    end else begin
      pick_bank_q <= pair_bank_q[0];
      pick_block_q <= pair_block_q[0];
    end
  end

  // Start a migration in the lowest idle slot. The fill of the source channel's free queue sets no
  // condition, because the free list keeps a place for every frame that a migration may hand back.
  assign start_ready = cfg_mig_enable && source_valid && target_valid && offer_chan_valid && settle_q == 4'd0 &&
                       pick_valid_q;
  assign start_any = start_ready && slot_busy != 2'b11;
  assign start[0] = start_any && !slot_busy[0];
  assign start[1] = start_any && slot_busy[0];

  // Hand the free list to one slot at a time
  assign alloc_slot = !slot_alloc_request[0];
  assign alloc_valid = slot_alloc_request != 2'b00 && !alloc_outstanding_q;
  assign alloc_chan = slot_target[alloc_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_outstanding_q <= 1'b0;
      alloc_owner_q <= 1'b0;
    end else if (alloc_grant) begin
      alloc_outstanding_q <= 1'b1;
      alloc_owner_q <= alloc_slot;
    end else if (alloc_frame_valid) begin
      alloc_outstanding_q <= 1'b0;
    end
  end

  assign slot_alloc_grant[0] = alloc_grant && !alloc_slot;
  assign slot_alloc_grant[1] = alloc_grant && alloc_slot;
  assign slot_alloc_refuse[0] = alloc_refuse && !alloc_slot;
  assign slot_alloc_refuse[1] = alloc_refuse && alloc_slot;
  assign slot_frame_valid[0] = alloc_frame_valid && !alloc_owner_q;
  assign slot_frame_valid[1] = alloc_frame_valid && alloc_owner_q;

  assign return_slot = !slot_return_request[0];
  assign return_valid = slot_return_request != 2'b00;
  assign return_write = slot_return_write[return_slot];
  assign return_chan = slot_return_chan[return_slot];
  assign return_frame = slot_return_frame[return_slot];
  assign slot_return_granted[0] = return_grant && !return_slot;
  assign slot_return_granted[1] = return_grant && return_slot;

  // Register the answers of each slot's bank
  for (genvar j = 0; j < 2; j++) begin : g_answer
    logic [1:0] k;

    assign k = slot_bank[j];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_ack[j] <= 1'b0;
        slot_refuse[j] <= 1'b0;
        slot_cancel[j] <= 1'b0;
        slot_commit_ack[j] <= 1'b0;
        slot_bank_idle[j] <= 1'b0;
      end else begin
        slot_ack[j] <= watch_ack[k] && watch_resp_slot[k] == 1'(j);
        slot_refuse[j] <= watch_refuse[k] && watch_resp_slot[k] == 1'(j);
        slot_cancel[j] <= watch_cancel[k] && watch_cancel_slot[k] == 1'(j);
        slot_commit_ack[j] <= commit_ack[k] && commit_ack_slot[k] == 1'(j);
        slot_bank_idle[j] <= slot_idle[2*k+j];
      end
    end

    always_ff @(posedge clk) begin
      slot_ack_chan[j] <= watch_chan[2*k +: 2];
      slot_ack_frame[j] <= watch_frame[BLOCK_W*k +: BLOCK_W];
      slot_ack_remapped[j] <= watch_remapped[k];
    end
  end

  // Send one arm, one commit and one update a cycle
  assign slot_arm_sent[0] = slot_arm_request[0] && slot_bank_idle[0];
  assign slot_arm_sent[1] = slot_arm_request[1] && slot_bank_idle[1] && !slot_arm_sent[0];
  assign slot_commit_sent[0] = slot_commit_request[0];
  assign slot_commit_sent[1] = slot_commit_request[1] && !slot_commit_request[0];
  assign slot_update_sent[0] = slot_update_request[0];
  assign slot_update_sent[1] = slot_update_request[1] && !slot_update_request[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watch_arm <= '0;
      commit_req <= '0;
      update_valid <= '0;
    end else begin
      watch_arm <= slot_arm_sent[0] ? (4'b0001 << slot_bank[0]) : slot_arm_sent[1] ? (4'b0001 << slot_bank[1]) : 4'b0000;
      commit_req <= slot_commit_sent[0] ? (4'b0001 << slot_bank[0]) : slot_commit_sent[1] ? (4'b0001 << slot_bank[1]) : 4'b0000;
      update_valid <= slot_update_sent[0] ? (4'b0001 << slot_bank[0]) : slot_update_sent[1] ? (4'b0001 << slot_bank[1]) : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watch_slot <= 1'b0;
      watch_block <= '0;
      commit_slot <= 1'b0;
      commit_chan <= 2'd0;
      commit_frame <= '0;
      update_slot <= 1'b0;
    end else begin
      if (slot_arm_sent != 2'b00) begin
        watch_slot <= !slot_arm_sent[0];
        watch_block <= slot_block[!slot_arm_sent[0]];
      end
      if (slot_commit_sent != 2'b00) begin
        commit_slot <= !slot_commit_sent[0];
        commit_chan <= slot_target[!slot_commit_sent[0]];
        commit_frame <= slot_frame[!slot_commit_sent[0]];
      end
      if (slot_update_sent != 2'b00) begin
        update_slot <= !slot_update_sent[0];
      end
    end
  end

  // Give the return port to one copy read phase at a time
  assign phase_start = copy_phase_request && request_age_q == 2'd3 && table_turn_done_q;
  assign slot_phase_start[0] = phase_start && slot_phase_wait[0];
  assign slot_phase_start[1] = phase_start && !slot_phase_wait[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_phase_request <= 1'b0;
      copy_phase_active <= 1'b0;
    end else begin
      copy_phase_request <= slot_phase_wait != 2'b00 && !phase_start && !copy_phase_active && slot_reading == 2'b00;
      copy_phase_active <= phase_start || (copy_phase_active && slot_reading != 2'b00);
    end
  end

  // Ignore a turn-done level until the table unit has seen the request for a few cycles
  always_ff @(posedge clk) begin
    if (!rst_n || !copy_phase_request) begin
      request_age_q <= 2'd0;
    end else if (request_age_q != 2'd3) begin
      request_age_q <= request_age_q + 2'd1;
    end
  end

  // Choose the next write header: table writes, then copy writes
  assign beat_queue_room = beat_queue_count + {2'b00, mig_req_valid} < 3'(BEAT_QUEUE_DEPTH);
  assign load_enable = !mig_req_valid || mig_req_grant;

  assign choice[0] = beat_queue_room && slot_table_request[0];
  assign choice[1] = beat_queue_room && slot_table_request[1] && !slot_table_request[0];
  assign choice[2] = beat_queue_room && slot_write_request[0] && slot_table_request == 2'b00;
  assign choice[3] = beat_queue_room && slot_write_request[1] && slot_table_request == 2'b00 && !slot_write_request[0];

  assign load_valid = choice != 4'd0;
  assign load_slot = choice[1] || choice[3];
  assign load_kind = {choice[1] || choice[0], choice[3] || choice[2]};

  // Build every candidate header and keep the chosen one
  for (genvar j = 0; j < 2; j++) begin : g_candidate
    assign candidate_chan[j] = slot_table_chan[j];
    assign candidate_line[j] = slot_table_line[j];
    assign candidate_tag[j] = {1'b0, 1'b1, 6'd0, slot_block[j][2:0], slot_bank[j], 3'd0};

    assign candidate_chan[2+j] = slot_target[j];
    assign candidate_line[2+j] = {slot_frame[j], slot_write_line[j]};
    assign candidate_tag[2+j] = {1'b1, 8'd0, 1'(j), slot_write_line[j]};
  end

  always_comb begin
    load_chan = '0;
    load_line = '0;
    load_tag = '0;
    for (int i = 0; i < 4; i++) begin
      load_chan = load_chan | ({2{choice[i]}} & candidate_chan[i]);
      load_line = load_line | ({LINE_W{choice[i]}} & candidate_line[i]);
      load_tag = load_tag | ({TAG_W{choice[i]}} & candidate_tag[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mig_req_valid <= 1'b0;
    end else if (load_enable) begin
      mig_req_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_enable && load_valid) begin
      mig_req_chan <= load_chan;
      mig_req_hdr <= {24'd0, load_tag, OP_INT_WRITE, load_line};
      mig_req_slot_q <= load_slot;
      mig_req_kind_q <= load_kind;
    end
  end

  // Keep copy reads in a register of their own. A read waiting for its loaded channel then holds
  // up no write to a quiet one, and the other buffer's writes do not take the read off its port.
  assign read_load_enable = !mig_read_valid || mig_read_grant;
  assign read_load_valid = slot_read_request != 2'b00;
  assign read_load_slot = !slot_read_request[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mig_read_valid <= 1'b0;
    end else if (read_load_enable) begin
      mig_read_valid <= read_load_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load_enable && read_load_valid) begin
      mig_read_chan <= slot_old_chan[read_load_slot];
      mig_read_hdr <= {24'd0, 1'b1, 8'd0, read_load_slot, slot_read_line[read_load_slot], OP_INT_READ,
                       slot_old_frame[read_load_slot], slot_read_line[read_load_slot]};
      mig_read_slot_q <= read_load_slot;
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_loaded
    logic chosen;
    logic owner;
    logic read_owner;

    assign chosen = load_enable && load_valid && load_slot == 1'(j);
    assign slot_read_loaded[j] = read_load_enable && read_load_valid && read_load_slot == 1'(j);
    assign slot_write_loaded[j] = chosen && load_kind == KIND_WRITE;
    assign slot_table_loaded[j] = chosen && load_kind == KIND_TABLE;

    assign owner = mig_req_valid && mig_req_slot_q == 1'(j);
    assign read_owner = mig_read_valid && mig_read_slot_q == 1'(j);
    assign slot_read_granted[j] = read_owner && mig_read_grant;
    assign slot_write_granted[j] = owner && grant_write;
    assign slot_table_granted[j] = owner && grant_table;
    assign slot_header_waiting[j] = read_owner || (owner && mig_req_kind_q != KIND_TABLE);

    assign slot_copy_beat[j] = ret_copy_valid && ret_copy_buffer == 1'(j);
    assign slot_write_beat_sent[j] = beat_sent_valid && !beat_sent_table && beat_sent_slot == 1'(j);
  end

  assign grant_write = mig_req_valid && mig_req_grant && mig_req_kind_q == KIND_WRITE;
  assign grant_table = mig_req_valid && mig_req_grant && mig_req_kind_q == KIND_TABLE;

  // Sequence each staging buffer
  for (genvar j = 0; j < 2; j++) begin : g_slot
    rmc_migration_slot u_slot (
      .clk               (clk),
      .rst_n             (rst_n),
      .cfg_table_base    (cfg_table_base),
      .start             (start[j]),
      .start_bank        (pick_bank_q),
      .start_block       (pick_block_q),
      .start_target      (target_chan),
      .alloc_request     (slot_alloc_request[j]),
      .alloc_grant       (slot_alloc_grant[j]),
      .alloc_refuse      (slot_alloc_refuse[j]),
      .alloc_frame_valid (slot_frame_valid[j]),
      .alloc_frame       (alloc_frame),
      .arm_request       (slot_arm_request[j]),
      .arm_sent          (slot_arm_sent[j]),
      .ack               (slot_ack[j]),
      .refuse            (slot_refuse[j]),
      .cancel            (slot_cancel[j]),
      .ack_chan          (slot_ack_chan[j]),
      .ack_frame         (slot_ack_frame[j]),
      .ack_remapped      (slot_ack_remapped[j]),
      .phase_wait        (slot_phase_wait[j]),
      .phase_start       (slot_phase_start[j]),
      .reading           (slot_reading[j]),
      .copy_beat         (slot_copy_beat[j]),
      .read_request      (slot_read_request[j]),
      .write_request     (slot_write_request[j]),
      .read_line         (slot_read_line[j]),
      .write_line        (slot_write_line[j]),
      .read_loaded       (slot_read_loaded[j]),
      .read_granted      (slot_read_granted[j]),
      .write_loaded      (slot_write_loaded[j]),
      .write_granted     (slot_write_granted[j]),
      .write_beat_sent   (slot_write_beat_sent[j]),
      .header_waiting    (slot_header_waiting[j]),
      .commit_request    (slot_commit_request[j]),
      .commit_sent       (slot_commit_sent[j]),
      .commit_ack        (slot_commit_ack[j]),
      .table_request     (slot_table_request[j]),
      .table_loaded      (slot_table_loaded[j]),
      .table_granted     (slot_table_granted[j]),
      .update_request    (slot_update_request[j]),
      .update_sent       (slot_update_sent[j]),
      .return_request    (slot_return_request[j]),
      .return_write      (slot_return_write[j]),
      .return_chan       (slot_return_chan[j]),
      .return_frame      (slot_return_frame[j]),
      .return_granted    (slot_return_granted[j]),
      .busy              (slot_busy[j]),
      .done_pulse        (slot_done[j]),
      .cancel_pulse      (slot_cancelled[j]),
      .bank              (slot_bank[j]),
      .block             (slot_block[j]),
      .target            (slot_target[j]),
      .frame             (slot_frame[j]),
      .old_chan          (slot_old_chan[j]),
      .old_frame         (slot_old_frame[j]),
      .table_line        (slot_table_line[j]),
      .table_chan        (slot_table_chan[j])
    );
  end

  // Send write beats from the staging buffers and the table entries
  rmc_migration_beats u_beats (
    .clk             (clk),
    .rst_n           (rst_n),
    .push_valid      (grant_write || grant_table),
    .push_slot       (mig_req_slot_q),
    .push_table      (mig_req_kind_q == KIND_TABLE),
    .push_chan       (mig_req_chan),
    .push_tag        (mig_req_hdr[TAG_LSB +: TAG_W]),
    .push_line       (mig_req_hdr[5:0]),
    .push_index      (slot_block[mig_req_slot_q][2:0]),
    .push_entry      ({1'b1, slot_target[mig_req_slot_q], slot_frame[mig_req_slot_q]}),
    .queue_count     (beat_queue_count),
    .buffer_read     (buffer_read),
    .buffer_addr     (buffer_addr),
    .buffer_rdata0   (buffer_rdata[0]),
    .buffer_rdata1   (buffer_rdata[1]),
    .mig_wr_valid    (mig_wr_valid),
    .mig_wr_ready    (mig_wr_ready),
    .mig_wr_chan     (mig_wr_chan),
    .mig_wr_tag      (mig_wr_tag),
    .mig_wr_beat     (mig_wr_beat),
    .mig_wr_strb     (mig_wr_strb),
    .mig_wr_data     (mig_wr_data),
    .beat_sent_valid (beat_sent_valid),
    .beat_sent_slot  (beat_sent_slot),
    .beat_sent_table (beat_sent_table)
  );

  // Store copy data at {line, beat}
  for (genvar j = 0; j < 2; j++) begin : g_buffer
    logic       fill;
    logic       ce;
    logic [7:0] addr;

    assign fill = slot_copy_beat[j];
    assign ce = fill || buffer_read[j];
    assign addr = fill ? {ret_copy_line, ret_copy_beat} : buffer_addr;

    sram_256x128 u_staging (
      .clk   (clk),
      .ce    (ce),
      .we    (fill),
      .addr  (addr),
      .wdata (ret_copy_data),
      .rdata (buffer_rdata[j])
    );
  end

  // Report to the CSR block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mig_active <= 1'b0;
      mig_done_pulse <= 1'b0;
      mig_cancel_pulse <= 1'b0;
    end else begin
      mig_active <= slot_busy != 2'b00;
      mig_done_pulse <= slot_done != 2'b00;
      mig_cancel_pulse <= slot_cancelled != 2'b00;
    end
  end

endmodule
