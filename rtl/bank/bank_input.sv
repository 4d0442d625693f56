// Remap bank input registers

module bank_input
  import rmc_pkg::*;
  import bank_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // pins
  input  logic                 req_rd_valid,
  input  logic [HDR_W-1:0]     req_rd_hdr,
  input  logic                 req_wr_valid,
  input  logic [HDR_W-1:0]     req_wr_hdr,
  input  logic                 out_credit,
  input  logic                 fill_valid,
  input  logic [MISS_ID_W-1:0] fill_id,
  input  logic [63:0]          fill_entry,
  input  logic [7:0]           cfg_hot_threshold,
  input  logic [23:0]          cfg_epoch_cycles,
  input  logic                 ecc_inject_arm,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]          ecc_inject_bits,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 offer_chan_valid,
  input  logic [1:0]           offer_chan,
  input  logic                 watch_arm,
  input  logic                 watch_slot,
  input  logic [BLOCK_W-1:0]   watch_block,
  input  logic                 commit_req,
  input  logic                 commit_slot,
  input  logic [1:0]           commit_chan,
  input  logic [BLOCK_W-1:0]   commit_frame,
  input  logic                 update_valid,
  input  logic                 update_slot,

  // registered copies
  output logic                 reset_n,
  output logic                 rd_valid,
  output logic [HDR_W-1:0]     rd_header,
  output logic                 wr_valid,
  output logic [HDR_W-1:0]     wr_header,
  output logic                 credit_return,
  output logic                 fill_seen,
  output logic [MISS_ID_W-1:0] fill_seen_id,
  output logic [63:0]          fill_seen_entry,
  output logic [7:0]           hot_threshold,
  output logic [23:0]          epoch_cycles,
  output logic                 inject_arm,
  output logic [5:0]           inject_index0,
  output logic                 inject_enable0,
  output logic [5:0]           inject_index1,
  output logic                 inject_enable1,
  output logic                 offer_request_valid,
  output logic [1:0]           offer_request_chan,
  output logic                 arm_valid,
  output logic                 arm_slot,
  output logic [BLOCK_W-1:0]   arm_block,
  output logic                 commit_valid,
  output logic                 commit_seen_slot,
  output location_t            commit_location,
  output logic                 update_seen,
  output logic                 update_seen_slot
);

  // reset copy
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // strobes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_valid <= 1'b0;
      wr_valid <= 1'b0;
      credit_return <= 1'b0;
      fill_seen <= 1'b0;
      inject_arm <= 1'b0;
      offer_request_valid <= 1'b0;
      arm_valid <= 1'b0;
      commit_valid <= 1'b0;
      update_seen <= 1'b0;
    end else begin
      rd_valid <= req_rd_valid;
      wr_valid <= req_wr_valid;
      credit_return <= out_credit;
      fill_seen <= fill_valid;
      inject_arm <= ecc_inject_arm;
      offer_request_valid <= offer_chan_valid;
      arm_valid <= watch_arm;
      commit_valid <= commit_req;
      update_seen <= update_valid;
    end
  end

  // fields
  always_ff @(posedge clk) begin
    rd_header <= req_rd_hdr;
    wr_header <= req_wr_hdr;
    fill_seen_id <= fill_id;
    fill_seen_entry <= fill_entry;
    hot_threshold <= cfg_hot_threshold;
    epoch_cycles <= cfg_epoch_cycles;
    inject_index0 <= ecc_inject_bits[5:0];
    inject_enable0 <= ecc_inject_bits[6];
    inject_index1 <= ecc_inject_bits[13:8];
    inject_enable1 <= ecc_inject_bits[14];
    offer_request_chan <= offer_chan;
    arm_slot <= watch_slot;
    arm_block <= watch_block;
    commit_seen_slot <= commit_slot;
    commit_location <= '{frame: commit_frame, chan: commit_chan, remapped: 1'b1};
    update_seen_slot <= update_slot;
  end

endmodule
