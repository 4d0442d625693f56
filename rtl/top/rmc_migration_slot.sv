// Migration slot sequencer

module rmc_migration_slot
  import rmc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [BLOCK_W-1:0] cfg_table_base,

  // start
  input  logic               start,
  input  logic [1:0]         start_bank,
  input  logic [BLOCK_W-1:0] start_block,
  input  logic [1:0]         start_target,

  // free list
  output logic               alloc_request,
  input  logic               alloc_grant,
  input  logic               alloc_refuse,
  input  logic               alloc_frame_valid,
  input  logic [BLOCK_W-1:0] alloc_frame,

  // bank watch
  output logic               arm_request,
  input  logic               arm_sent,
  input  logic               ack,
  input  logic               refuse,
  input  logic               cancel,
  input  logic [1:0]         ack_chan,
  input  logic [BLOCK_W-1:0] ack_frame,
  input  logic               ack_remapped,

  // copy read phase
  output logic               phase_wait,
  input  logic               phase_start,
  output logic               reading,
  input  logic               copy_beat,

  // copy headers and beats
  output logic               read_request,
  output logic               write_request,
  output logic [5:0]         read_line,
  output logic [5:0]         write_line,
  input  logic               read_loaded,
  input  logic               read_granted,
  input  logic               write_loaded,
  input  logic               write_granted,
  input  logic               write_beat_sent,
  input  logic               header_waiting,

  // commit and table write
  output logic               commit_request,
  input  logic               commit_sent,
  input  logic               commit_ack,

  output logic               table_request,
  input  logic               table_loaded,
  input  logic               table_granted,

  output logic               update_request,
  input  logic               update_sent,

  // frame return
  output logic               return_request,
  output logic               return_write,
  output logic [1:0]         return_chan,
  output logic [BLOCK_W-1:0] return_frame,
  input  logic               return_granted,

  // state
  output logic               busy,
  output logic               done_pulse,
  output logic               cancel_pulse,
  output logic [1:0]         bank,
  output logic [BLOCK_W-1:0] block,
  output logic [1:0]         target,
  output logic [BLOCK_W-1:0] frame,
  output logic [1:0]         old_chan,
  output logic [BLOCK_W-1:0] old_frame,
  output logic [LINE_W-1:0]  table_line,
  output logic [1:0]         table_chan
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_ALLOC,
    S_FRAME,
    S_ARM,
    S_WATCH,
    S_PHASE_WAIT,
    S_READ,
    S_WRITE,
    S_COMMIT,
    S_COMMIT_WAIT,
    S_TABLE,
    S_UPDATE,
    S_DRAIN,
    S_RETURN
  } state_t;

  typedef enum logic [1:0] {
    END_DONE,
    END_REFUSED,
    END_CANCELLED
  } outcome_t;

  state_t     state_q;
  state_t     state_d;
  outcome_t   outcome_q;
  outcome_t   outcome_d;
  logic       old_remapped_q;
  logic [BLOCK_W-1:0] table_base_q;

  logic [6:0] reads_issued_q;
  logic [6:0] reads_granted_q;
  logic [8:0] beats_received_q;
  logic [6:0] writes_issued_q;
  logic [6:0] writes_granted_q;
  logic [8:0] beats_sent_q;

  logic       reads_settled;
  logic       writes_settled;

  // Decode the state
  assign busy = state_q != S_IDLE;
  assign alloc_request = state_q == S_ALLOC;
  assign arm_request = state_q == S_ARM;
  assign phase_wait = state_q == S_PHASE_WAIT;
  assign read_line = reads_issued_q[5:0];
  assign write_line = writes_issued_q[5:0];
  assign commit_request = state_q == S_COMMIT;
  assign update_request = state_q == S_UPDATE;
  assign return_request = state_q == S_RETURN;

  // Check that every copy header sent has been answered
  assign reads_settled = {reads_granted_q, 2'b00} == beats_received_q;
  assign writes_settled = {writes_granted_q, 2'b00} == beats_sent_q;

  // Keep the copy phase open until the reads of a cancelled copy are answered
  assign reading = state_q == S_READ || (state_q == S_DRAIN && (!reads_settled || header_waiting));

  // Sequence the migration
  always_comb begin
    state_d = state_q;
    outcome_d = outcome_q;
    case (state_q)
      S_IDLE: begin
        if (start) begin
          state_d = S_ALLOC;
          outcome_d = END_DONE;
        end
      end
      S_ALLOC: begin
        if (alloc_grant) begin
          state_d = S_FRAME;
        end else if (alloc_refuse) begin
          state_d = S_IDLE;
        end
      end
      S_FRAME: begin
        if (alloc_frame_valid) begin
          state_d = S_ARM;
        end
      end
      S_ARM: begin
        if (arm_sent) begin
          state_d = S_WATCH;
        end
      end
      S_WATCH: begin
        if (cancel) begin
          state_d = S_DRAIN;
          outcome_d = END_CANCELLED;
        end else if (refuse) begin
          state_d = S_RETURN;
          outcome_d = END_REFUSED;
        end else if (ack) begin
          state_d = S_PHASE_WAIT;
        end
      end
      S_PHASE_WAIT: begin
        if (cancel) begin
          state_d = S_DRAIN;
          outcome_d = END_CANCELLED;
        end else if (phase_start) begin
          state_d = S_READ;
        end
      end
      S_READ: begin
        if (cancel) begin
          state_d = S_DRAIN;
          outcome_d = END_CANCELLED;
        end else if (beats_received_q == 9'd256) begin
          state_d = S_WRITE;
        end
      end
      S_WRITE: begin
        if (cancel) begin
          state_d = S_DRAIN;
          outcome_d = END_CANCELLED;
        end else if (beats_sent_q == 9'd256) begin
          state_d = S_COMMIT;
        end
      end
      S_COMMIT: begin
        if (cancel) begin
          state_d = S_DRAIN;
          outcome_d = END_CANCELLED;
        end else if (commit_sent) begin
          state_d = S_COMMIT_WAIT;
        end
      end
      S_COMMIT_WAIT: begin
        if (cancel) begin
          state_d = S_DRAIN;
          outcome_d = END_CANCELLED;
        end else if (commit_ack) begin
          state_d = S_TABLE;
        end
      end
      S_TABLE: begin
        if (table_granted) begin
          state_d = S_UPDATE;
        end
      end
      S_UPDATE: begin
        if (update_sent) begin
          state_d = S_RETURN;
        end
      end
      S_DRAIN: begin
        if (reads_settled && writes_settled && !header_waiting) begin
          state_d = S_RETURN;
        end
      end
      S_RETURN: begin
        if (return_granted) begin
          state_d = S_IDLE;
        end
      end
      default: begin
        state_d = S_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= S_IDLE;
      outcome_q <= END_DONE;
    end else begin
      state_q <= state_d;
      outcome_q <= outcome_d;
    end
  end

  // Capture the block, its channels and its frames
  always_ff @(posedge clk) begin
    if (state_q == S_IDLE && start) begin
      bank <= start_bank;
      block <= start_block;
      target <= start_target;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == S_FRAME && alloc_frame_valid) begin
      frame <= alloc_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == S_WATCH && ack) begin
      old_chan <= ack_chan;
      old_frame <= ack_frame;
      old_remapped_q <= ack_remapped;
    end
  end

  // Locate the table line of the block from a local copy of the table base
  always_ff @(posedge clk) begin
    table_base_q <= cfg_table_base;
  end

  always_ff @(posedge clk) begin
    table_line <= {table_base_q, 6'b000000} + {9'd0, block[BLOCK_W-1:3]};
    table_chan <= home_channel(table_line[LINE_W-1:6]);
  end

  // Count copy headers and beats
  always_ff @(posedge clk) begin
    if (!rst_n || (state_q == S_IDLE && start)) begin
      reads_issued_q <= '0;
      reads_granted_q <= '0;
      beats_received_q <= '0;
      writes_issued_q <= '0;
      writes_granted_q <= '0;
      beats_sent_q <= '0;
    end else begin
      if (read_loaded) begin
        reads_issued_q <= reads_issued_q + 7'd1;
      end
      if (read_granted) begin
        reads_granted_q <= reads_granted_q + 7'd1;
      end
      if (copy_beat && beats_received_q != 9'd256) begin
        beats_received_q <= beats_received_q + 9'd1;
      end
      if (write_loaded) begin
        writes_issued_q <= writes_issued_q + 7'd1;
      end
      if (write_granted) begin
        writes_granted_q <= writes_granted_q + 7'd1;
      end
      if (write_beat_sent) begin
        beats_sent_q <= beats_sent_q + 9'd1;
      end
    end
  end

  // Register the header requests from the next state so that the request path starts at a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      write_request <= 1'b0;
      table_request <= 1'b0;
    end else begin
      read_request <= state_d == S_READ && reads_issued_q + 7'(read_loaded) != 7'd64;
      write_request <= state_d == S_WRITE && writes_issued_q + 7'(write_loaded) != 7'd64;
      table_request <= state_d == S_TABLE && !(state_q == S_TABLE && (table_loaded || !table_request));
    end
  end

  // Hand back the old frame after a completion, the new one otherwise
  always_comb begin
    if (outcome_q == END_DONE) begin
      return_write = old_remapped_q;
      return_chan = old_chan;
      return_frame = old_frame;
    end else begin
      return_write = 1'b1;
      return_chan = target;
      return_frame = frame;
    end
  end

  // Report completions and cancels as the frames go back
  assign done_pulse = state_q == S_RETURN && return_granted && outcome_q == END_DONE;
  assign cancel_pulse = state_q == S_RETURN && return_granted && outcome_q == END_CANCELLED;

endmodule
