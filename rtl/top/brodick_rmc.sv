// Brodick-RMC top

module brodick_rmc
  import rmc_pkg::*;
(
  // clocks, resets and test
  input  logic         ref_clk,
  input  logic         ref_rst_n,
  input  logic         axi_aclk,
  input  logic         axi_aresetn,
  input  logic         rst_n,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out,
  output logic         core_clk_out,

  // host link
  input  logic         host_rd_valid,
  output logic         host_rd_ready,
  input  logic [79:0]  host_rd_hdr,
  input  logic         host_wr_valid,
  output logic         host_wr_ready,
  input  logic [79:0]  host_wr_hdr,

  // DDR controller request ports
  output logic         ddr0_req_valid,
  output logic [79:0]  ddr0_req_hdr,
  input  logic         ddr0_req_credit,
  output logic         ddr0_rst_n,
  output logic         ddr1_req_valid,
  output logic [79:0]  ddr1_req_hdr,
  input  logic         ddr1_req_credit,
  output logic         ddr1_rst_n,
  output logic         ddr2_req_valid,
  output logic [79:0]  ddr2_req_hdr,
  input  logic         ddr2_req_credit,
  output logic         ddr2_rst_n,
  output logic         ddr3_req_valid,
  output logic [79:0]  ddr3_req_hdr,
  input  logic         ddr3_req_credit,
  output logic         ddr3_rst_n,

  // internal read returns
  input  logic         mig_ret_valid,
  input  logic [15:0]  mig_ret_tag,
  input  logic [1:0]   mig_ret_beat,
  input  logic [127:0] mig_ret_data,

  // internal write data
  output logic         mig_wr_valid,
  input  logic         mig_wr_ready,
  output logic [1:0]   mig_wr_chan,
  output logic [15:0]  mig_wr_tag,
  output logic [1:0]   mig_wr_beat,
  output logic [15:0]  mig_wr_strb,
  output logic [127:0] mig_wr_data,

  // channel fabric pass-through
  input  logic         fab_in_valid,
  input  logic [287:0] fab_in_data,
  output logic         fab_out_valid,
  output logic [287:0] fab_out_data,

  // AXI4-Lite
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  // clocks and resets
  logic pll_clk_out;
  logic pll_lock;
  logic [7:0] pll_div;
  logic pll_en;
  logic core_clk;
  logic axi_clk;
  logic ref_clk_root;
  logic core_rst_n;
  logic axi_rst_n;
  logic ref_rst_n_sync;
  logic [3:0] ddr_rst_n;

  // bank scan chains
  logic [15:0] bank_scan_out;
  logic [15:0] scan_out_stage;

  // configuration and status
  logic cfg_enable;
  logic cfg_mig_enable;
  logic [BLOCK_W-1:0] cfg_table_base;
  logic [7:0] cfg_hot_threshold;
  logic [23:0] cfg_epoch_cycles;
  logic [7:0] cfg_load_low;
  logic [7:0] cfg_load_high;
  logic [3:0] ecc_inject_arm;
  logic [15:0] ecc_inject_bits;
  logic [3:0] ecc_corrected;
  logic [3:0] ecc_detected;
  logic mig_done_pulse;
  logic mig_cancel_pulse;
  logic mig_active;
  logic [3:0] loaded_mask;
  logic [31:0] load_level;

  // free list
  logic free_push_valid;
  logic [1:0] free_push_chan;
  logic [BLOCK_W-1:0] free_push_frame;
  logic free_push_done;
  logic free_push_error;
  logic [27:0] free_count;
  logic alloc_valid;
  logic [1:0] alloc_chan;
  logic alloc_grant;
  logic alloc_refuse;
  logic alloc_frame_valid;
  logic [BLOCK_W-1:0] alloc_frame;
  logic return_valid;
  logic return_write;
  logic [1:0] return_chan;
  logic [BLOCK_W-1:0] return_frame;
  logic return_grant;

  // load monitor
  logic [15:0] host_in_use;
  logic source_valid;
  logic [1:0] source_chan;
  logic target_valid;
  logic [1:0] target_chan;

  // ingress to banks
  logic [3:0] bank_rd_valid;
  logic [HDR_W-1:0] bank_rd_hdr;
  logic [3:0] bank_wr_valid;
  logic [HDR_W-1:0] bank_wr_hdr;
  logic [3:0] bank_req_credit;
  logic [3:0] bank_ready;

  // banks to crossbar
  logic [3:0] bank_out_valid;
  logic [3:0][HDR_W-1:0] bank_out_hdr;
  logic [3:0][1:0] bank_out_chan;
  logic [3:0] bank_out_credit;

  // table reads and fills
  logic [3:0] miss_valid;
  logic [3:0][2:0] miss_id;
  logic [3:0][BLOCK_W-1:0] miss_block;
  logic table_req_valid;
  logic [1:0] table_req_chan;
  logic [HDR_W-1:0] table_req_hdr;
  logic table_req_grant;
  logic [31:0] slot_waiting;
  logic fill_done;
  logic [4:0] fill_done_slot;
  logic [3:0] fill_valid;
  logic [2:0] fill_id;
  logic [63:0] fill_entry;

  // DDR ports
  logic [3:0] ddr_req_valid;
  logic [3:0][HDR_W-1:0] ddr_req_hdr;
  logic [3:0] ddr_req_credit;

  // migration
  logic offer_chan_valid;
  logic [1:0] offer_chan;
  logic [3:0] offer_valid;
  logic [4*BLOCK_W-1:0] offer_block;
  logic [4*8-1:0] offer_count;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4*BLOCK_W-1:0] offer_frame;
  logic [3:0] offer_remapped;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] watch_arm;
  logic watch_slot;
  logic [BLOCK_W-1:0] watch_block;
  logic [3:0] watch_ack;
  logic [3:0] watch_refuse;
  logic [3:0] watch_resp_slot;
  logic [4*2-1:0] watch_chan;
  logic [4*BLOCK_W-1:0] watch_frame;
  logic [3:0] watch_remapped;
  logic [3:0] watch_cancel;
  logic [3:0] watch_cancel_slot;
  logic [4*2-1:0] slot_idle;
  logic [3:0] commit_req;
  logic commit_slot;
  logic [1:0] commit_chan;
  logic [BLOCK_W-1:0] commit_frame;
  logic [3:0] commit_ack;
  logic [3:0] commit_ack_slot;
  logic [3:0] update_valid;
  logic update_slot;
  logic mig_req_valid;
  logic [1:0] mig_req_chan;
  logic [HDR_W-1:0] mig_req_hdr;
  logic mig_req_grant;
  logic mig_read_valid;
  logic [1:0] mig_read_chan;
  logic [HDR_W-1:0] mig_read_hdr;
  logic mig_read_grant;
  logic copy_phase_request;
  logic copy_phase_active;
  logic table_turn_done;
  logic ret_copy_valid;
  logic ret_copy_buffer;
  logic [5:0] ret_copy_line;
  logic [1:0] ret_copy_beat;
  logic [127:0] ret_copy_data;

  // PLL
  rmc_pll u_pll (
    .ref_clk (ref_clk),
    .div     (pll_div),
    .en      (pll_en),
    .clk_out (pll_clk_out),
    .lock    (pll_lock)
  );

  // Clock muxes and reset synchronizers
  rmc_clock_reset u_clock_reset (
    .ref_clk        (ref_clk),
    .axi_aclk       (axi_aclk),
    .scan_clk       (scan_clk),
    .pll_clk_out    (pll_clk_out),
    .pll_lock       (pll_lock),
    .test_mode      (test_mode),
    .rst_n          (rst_n),
    .axi_aresetn    (axi_aresetn),
    .ref_rst_n      (ref_rst_n),
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .ref_clk_root   (ref_clk_root),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .ref_rst_n_sync (ref_rst_n_sync),
    .core_clk_out   (core_clk_out)
  );

  // Control and status registers
  rmc_csr u_csr (
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_rst_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ref_clk_root      (ref_clk_root),
    .ref_rst_n_sync    (ref_rst_n_sync),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .cfg_enable        (cfg_enable),
    .cfg_mig_enable    (cfg_mig_enable),
    .cfg_table_base    (cfg_table_base),
    .cfg_hot_threshold (cfg_hot_threshold),
    .cfg_epoch_cycles  (cfg_epoch_cycles),
    .cfg_load_low      (cfg_load_low),
    .cfg_load_high     (cfg_load_high),
    .ecc_inject_arm    (ecc_inject_arm),
    .ecc_inject_bits   (ecc_inject_bits),
    .free_push_valid   (free_push_valid),
    .free_push_chan    (free_push_chan),
    .free_push_frame   (free_push_frame),
    .free_push_done    (free_push_done),
    .free_push_error   (free_push_error),
    .free_count        (free_count),
    .mig_done_pulse    (mig_done_pulse),
    .mig_cancel_pulse  (mig_cancel_pulse),
    .ecc_corrected     (ecc_corrected),
    .ecc_detected      (ecc_detected),
    .banks_ready       (&bank_ready),
    .mig_active        (mig_active),
    .loaded_mask       (loaded_mask),
    .load_level        (load_level),
    .pll_div           (pll_div),
    .pll_en            (pll_en),
    .pll_lock          (pll_lock)
  );

  // Fabric pass-through
  rmc_passthrough u_passthrough (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .fab_in_valid  (fab_in_valid),
    .fab_in_data   (fab_in_data),
    .fab_out_valid (fab_out_valid),
    .fab_out_data  (fab_out_data)
  );

  // Host ingress
  rmc_ingress u_ingress (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .host_rd_valid (host_rd_valid),
    .host_rd_ready (host_rd_ready),
    .host_rd_hdr   (host_rd_hdr),
    .host_wr_valid (host_wr_valid),
    .host_wr_ready (host_wr_ready),
    .host_wr_hdr   (host_wr_hdr),
    .cfg_enable    (cfg_enable),
    .bank_ready    (bank_ready),
    .bank_rd_valid (bank_rd_valid),
    .bank_rd_hdr   (bank_rd_hdr),
    .bank_wr_valid (bank_wr_valid),
    .bank_wr_hdr   (bank_wr_hdr),
    .bank_credit   (bank_req_credit)
  );

  // Remap banks
  remap_bank u_bank0 (
      .clk               (core_clk),
      .rst_n             (core_rst_n),
      .test_mode         (test_mode),
      .scan_en           (scan_en),
      .scan_in           (scan_in[3:0]),
      .scan_out          (bank_scan_out[3:0]),
      .req_rd_valid      (bank_rd_valid[0]),
      .req_rd_hdr        (bank_rd_hdr),
      .req_wr_valid      (bank_wr_valid[0]),
      .req_wr_hdr        (bank_wr_hdr),
      .req_credit        (bank_req_credit[0]),
      .out_valid         (bank_out_valid[0]),
      .out_hdr           (bank_out_hdr[0]),
      .out_chan          (bank_out_chan[0]),
      .out_credit        (bank_out_credit[0]),
      .miss_valid        (miss_valid[0]),
      .miss_id           (miss_id[0]),
      .miss_block        (miss_block[0]),
      .fill_valid        (fill_valid[0]),
      .fill_id           (fill_id),
      .fill_entry        (fill_entry),
      .cfg_hot_threshold (cfg_hot_threshold),
      .cfg_epoch_cycles  (cfg_epoch_cycles),
      .ecc_inject_arm    (ecc_inject_arm[0]),
      .ecc_inject_bits   (ecc_inject_bits),
      .ecc_corrected     (ecc_corrected[0]),
      .ecc_detected      (ecc_detected[0]),
      .bank_ready        (bank_ready[0]),
      .offer_chan_valid  (offer_chan_valid),
      .offer_chan        (offer_chan),
      .offer_valid       (offer_valid[0]),
      .offer_block       (offer_block[BLOCK_W*0 +: BLOCK_W]),
      .offer_count       (offer_count[7:0]),
      .offer_frame       (offer_frame[BLOCK_W*0 +: BLOCK_W]),
      .offer_remapped    (offer_remapped[0]),
      .watch_arm         (watch_arm[0]),
      .watch_slot        (watch_slot),
      .watch_block       (watch_block),
      .watch_ack         (watch_ack[0]),
      .watch_refuse      (watch_refuse[0]),
      .watch_resp_slot   (watch_resp_slot[0]),
      .watch_chan        (watch_chan[1:0]),
      .watch_frame       (watch_frame[BLOCK_W*0 +: BLOCK_W]),
      .watch_remapped    (watch_remapped[0]),
      .watch_cancel      (watch_cancel[0]),
      .watch_cancel_slot (watch_cancel_slot[0]),
      .commit_req        (commit_req[0]),
      .commit_slot       (commit_slot),
      .commit_chan       (commit_chan),
      .commit_frame      (commit_frame),
      .commit_ack        (commit_ack[0]),
      .commit_ack_slot   (commit_ack_slot[0]),
      .update_valid      (update_valid[0]),
      .update_slot       (update_slot),
      .slot_idle         (slot_idle[1:0])
  );

  remap_bank u_bank1 (
      .clk               (core_clk),
      .rst_n             (core_rst_n),
      .test_mode         (test_mode),
      .scan_en           (scan_en),
      .scan_in           (scan_in[7:4]),
      .scan_out          (bank_scan_out[7:4]),
      .req_rd_valid      (bank_rd_valid[1]),
      .req_rd_hdr        (bank_rd_hdr),
      .req_wr_valid      (bank_wr_valid[1]),
      .req_wr_hdr        (bank_wr_hdr),
      .req_credit        (bank_req_credit[1]),
      .out_valid         (bank_out_valid[1]),
      .out_hdr           (bank_out_hdr[1]),
      .out_chan          (bank_out_chan[1]),
      .out_credit        (bank_out_credit[1]),
      .miss_valid        (miss_valid[1]),
      .miss_id           (miss_id[1]),
      .miss_block        (miss_block[1]),
      .fill_valid        (fill_valid[1]),
      .fill_id           (fill_id),
      .fill_entry        (fill_entry),
      .cfg_hot_threshold (cfg_hot_threshold),
      .cfg_epoch_cycles  (cfg_epoch_cycles),
      .ecc_inject_arm    (ecc_inject_arm[1]),
      .ecc_inject_bits   (ecc_inject_bits),
      .ecc_corrected     (ecc_corrected[1]),
      .ecc_detected      (ecc_detected[1]),
      .bank_ready        (bank_ready[1]),
      .offer_chan_valid  (offer_chan_valid),
      .offer_chan        (offer_chan),
      .offer_valid       (offer_valid[1]),
      .offer_block       (offer_block[BLOCK_W*1 +: BLOCK_W]),
      .offer_count       (offer_count[15:8]),
      .offer_frame       (offer_frame[BLOCK_W*1 +: BLOCK_W]),
      .offer_remapped    (offer_remapped[1]),
      .watch_arm         (watch_arm[1]),
      .watch_slot        (watch_slot),
      .watch_block       (watch_block),
      .watch_ack         (watch_ack[1]),
      .watch_refuse      (watch_refuse[1]),
      .watch_resp_slot   (watch_resp_slot[1]),
      .watch_chan        (watch_chan[3:2]),
      .watch_frame       (watch_frame[BLOCK_W*1 +: BLOCK_W]),
      .watch_remapped    (watch_remapped[1]),
      .watch_cancel      (watch_cancel[1]),
      .watch_cancel_slot (watch_cancel_slot[1]),
      .commit_req        (commit_req[1]),
      .commit_slot       (commit_slot),
      .commit_chan       (commit_chan),
      .commit_frame      (commit_frame),
      .commit_ack        (commit_ack[1]),
      .commit_ack_slot   (commit_ack_slot[1]),
      .update_valid      (update_valid[1]),
      .update_slot       (update_slot),
      .slot_idle         (slot_idle[3:2])
  );

  remap_bank u_bank2 (
      .clk               (core_clk),
      .rst_n             (core_rst_n),
      .test_mode         (test_mode),
      .scan_en           (scan_en),
      .scan_in           (scan_in[11:8]),
      .scan_out          (bank_scan_out[11:8]),
      .req_rd_valid      (bank_rd_valid[2]),
      .req_rd_hdr        (bank_rd_hdr),
      .req_wr_valid      (bank_wr_valid[2]),
      .req_wr_hdr        (bank_wr_hdr),
      .req_credit        (bank_req_credit[2]),
      .out_valid         (bank_out_valid[2]),
      .out_hdr           (bank_out_hdr[2]),
      .out_chan          (bank_out_chan[2]),
      .out_credit        (bank_out_credit[2]),
      .miss_valid        (miss_valid[2]),
      .miss_id           (miss_id[2]),
      .miss_block        (miss_block[2]),
      .fill_valid        (fill_valid[2]),
      .fill_id           (fill_id),
      .fill_entry        (fill_entry),
      .cfg_hot_threshold (cfg_hot_threshold),
      .cfg_epoch_cycles  (cfg_epoch_cycles),
      .ecc_inject_arm    (ecc_inject_arm[2]),
      .ecc_inject_bits   (ecc_inject_bits),
      .ecc_corrected     (ecc_corrected[2]),
      .ecc_detected      (ecc_detected[2]),
      .bank_ready        (bank_ready[2]),
      .offer_chan_valid  (offer_chan_valid),
      .offer_chan        (offer_chan),
      .offer_valid       (offer_valid[2]),
      .offer_block       (offer_block[BLOCK_W*2 +: BLOCK_W]),
      .offer_count       (offer_count[23:16]),
      .offer_frame       (offer_frame[BLOCK_W*2 +: BLOCK_W]),
      .offer_remapped    (offer_remapped[2]),
      .watch_arm         (watch_arm[2]),
      .watch_slot        (watch_slot),
      .watch_block       (watch_block),
      .watch_ack         (watch_ack[2]),
      .watch_refuse      (watch_refuse[2]),
      .watch_resp_slot   (watch_resp_slot[2]),
      .watch_chan        (watch_chan[5:4]),
      .watch_frame       (watch_frame[BLOCK_W*2 +: BLOCK_W]),
      .watch_remapped    (watch_remapped[2]),
      .watch_cancel      (watch_cancel[2]),
      .watch_cancel_slot (watch_cancel_slot[2]),
      .commit_req        (commit_req[2]),
      .commit_slot       (commit_slot),
      .commit_chan       (commit_chan),
      .commit_frame      (commit_frame),
      .commit_ack        (commit_ack[2]),
      .commit_ack_slot   (commit_ack_slot[2]),
      .update_valid      (update_valid[2]),
      .update_slot       (update_slot),
      .slot_idle         (slot_idle[5:4])
  );

  remap_bank u_bank3 (
      .clk               (core_clk),
      .rst_n             (core_rst_n),
      .test_mode         (test_mode),
      .scan_en           (scan_en),
      .scan_in           (scan_in[15:12]),
      .scan_out          (bank_scan_out[15:12]),
      .req_rd_valid      (bank_rd_valid[3]),
      .req_rd_hdr        (bank_rd_hdr),
      .req_wr_valid      (bank_wr_valid[3]),
      .req_wr_hdr        (bank_wr_hdr),
      .req_credit        (bank_req_credit[3]),
      .out_valid         (bank_out_valid[3]),
      .out_hdr           (bank_out_hdr[3]),
      .out_chan          (bank_out_chan[3]),
      .out_credit        (bank_out_credit[3]),
      .miss_valid        (miss_valid[3]),
      .miss_id           (miss_id[3]),
      .miss_block        (miss_block[3]),
      .fill_valid        (fill_valid[3]),
      .fill_id           (fill_id),
      .fill_entry        (fill_entry),
      .cfg_hot_threshold (cfg_hot_threshold),
      .cfg_epoch_cycles  (cfg_epoch_cycles),
      .ecc_inject_arm    (ecc_inject_arm[3]),
      .ecc_inject_bits   (ecc_inject_bits),
      .ecc_corrected     (ecc_corrected[3]),
      .ecc_detected      (ecc_detected[3]),
      .bank_ready        (bank_ready[3]),
      .offer_chan_valid  (offer_chan_valid),
      .offer_chan        (offer_chan),
      .offer_valid       (offer_valid[3]),
      .offer_block       (offer_block[BLOCK_W*3 +: BLOCK_W]),
      .offer_count       (offer_count[31:24]),
      .offer_frame       (offer_frame[BLOCK_W*3 +: BLOCK_W]),
      .offer_remapped    (offer_remapped[3]),
      .watch_arm         (watch_arm[3]),
      .watch_slot        (watch_slot),
      .watch_block       (watch_block),
      .watch_ack         (watch_ack[3]),
      .watch_refuse      (watch_refuse[3]),
      .watch_resp_slot   (watch_resp_slot[3]),
      .watch_chan        (watch_chan[7:6]),
      .watch_frame       (watch_frame[BLOCK_W*3 +: BLOCK_W]),
      .watch_remapped    (watch_remapped[3]),
      .watch_cancel      (watch_cancel[3]),
      .watch_cancel_slot (watch_cancel_slot[3]),
      .commit_req        (commit_req[3]),
      .commit_slot       (commit_slot),
      .commit_chan       (commit_chan),
      .commit_frame      (commit_frame),
      .commit_ack        (commit_ack[3]),
      .commit_ack_slot   (commit_ack_slot[3]),
      .update_valid      (update_valid[3]),
      .update_slot       (update_slot),
      .slot_idle         (slot_idle[7:6])
  );

  // Tie the top's own chains, which the scan script stitches
  assign scan_out[19:16] = 4'b0000;

  // Retime the bank chains next to the scan pins, so that a chain leaving bank 3 does not cross the
  // die in the functional output budget. The stage is off the chains and adds one flop to each.
  always_ff @(posedge core_clk) begin
    scan_out_stage <= bank_scan_out;
  end

  assign scan_out[15:0] = scan_out_stage;

  // Crossbar to the DDR ports
  rmc_crossbar u_crossbar (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .bank_out_valid  (bank_out_valid),
    .bank_out_hdr    (bank_out_hdr),
    .bank_out_chan   (bank_out_chan),
    .bank_out_credit (bank_out_credit),
    .mig_req_valid   (mig_req_valid),
    .mig_req_chan    (mig_req_chan),
    .mig_req_hdr     (mig_req_hdr),
    .mig_req_grant   (mig_req_grant),
    .mig_read_valid  (mig_read_valid),
    .mig_read_chan   (mig_read_chan),
    .mig_read_hdr    (mig_read_hdr),
    .mig_read_grant  (mig_read_grant),
    .table_req_valid (table_req_valid),
    .table_req_chan  (table_req_chan),
    .table_req_hdr   (table_req_hdr),
    .table_req_grant (table_req_grant),
    .ddr_req_valid   (ddr_req_valid),
    .ddr_req_hdr     (ddr_req_hdr),
    .ddr_req_credit  (ddr_req_credit),
    .host_in_use     (host_in_use)
  );

  assign ddr_req_credit = {ddr3_req_credit, ddr2_req_credit, ddr1_req_credit, ddr0_req_credit};

  assign ddr0_req_valid = ddr_req_valid[0];
  assign ddr1_req_valid = ddr_req_valid[1];
  assign ddr2_req_valid = ddr_req_valid[2];
  assign ddr3_req_valid = ddr_req_valid[3];
  assign ddr0_req_hdr = ddr_req_hdr[0];
  assign ddr1_req_hdr = ddr_req_hdr[1];
  assign ddr2_req_hdr = ddr_req_hdr[2];
  assign ddr3_req_hdr = ddr_req_hdr[3];

  // Forward the core reset to the controllers, one synchronizer for each port. Its flops clear with the
  // core reset, since the core clock may not run before lock, and drive the port with no gate after them.
  // It has no test-mode bypass, which would put a mux there, and in test mode the core reset already
  // follows rst_n.
  for (genvar n = 0; n < 4; n++) begin : g_ddr_reset
    rmc_port_reset u_ddr_reset_sync (
      .clk       (core_clk),
      .rst_n_in  (core_rst_n),
      .rst_n_out (ddr_rst_n[n])
    );
  end

  assign ddr0_rst_n = ddr_rst_n[0];
  assign ddr1_rst_n = ddr_rst_n[1];
  assign ddr2_rst_n = ddr_rst_n[2];
  assign ddr3_rst_n = ddr_rst_n[3];

  // Table-line reads
  rmc_table_unit u_table_unit (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .cfg_table_base     (cfg_table_base),
    .miss_valid         (miss_valid),
    .miss_id            (miss_id),
    .miss_block         (miss_block),
    .table_req_valid    (table_req_valid),
    .table_req_chan     (table_req_chan),
    .table_req_hdr      (table_req_hdr),
    .table_req_grant    (table_req_grant),
    .slot_waiting       (slot_waiting),
    .fill_done          (fill_done),
    .fill_done_slot     (fill_done_slot),
    .copy_phase_request (copy_phase_request),
    .copy_phase_active  (copy_phase_active),
    .table_turn_done    (table_turn_done)
  );

  // Internal read returns
  rmc_return_router u_return_router (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .mig_ret_valid   (mig_ret_valid),
    .mig_ret_tag     (mig_ret_tag),
    .mig_ret_beat    (mig_ret_beat),
    .mig_ret_data    (mig_ret_data),
    .slot_waiting    (slot_waiting),
    .fill_done       (fill_done),
    .fill_done_slot  (fill_done_slot),
    .fill_valid      (fill_valid),
    .fill_id         (fill_id),
    .fill_entry      (fill_entry),
    .ret_copy_valid  (ret_copy_valid),
    .ret_copy_buffer (ret_copy_buffer),
    .ret_copy_line   (ret_copy_line),
    .ret_copy_beat   (ret_copy_beat),
    .ret_copy_data   (ret_copy_data)
  );

  // Channel load
  rmc_load_monitor u_load_monitor (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .host_in_use    (host_in_use),
    .cfg_load_low   (cfg_load_low),
    .cfg_load_high  (cfg_load_high),
    .free_count     (free_count),
    .load_level     (load_level),
    .loaded_mask    (loaded_mask),
    .source_valid   (source_valid),
    .source_chan    (source_chan),
    .target_valid   (target_valid),
    .target_chan    (target_chan)
  );

  // Free frame queues
  rmc_free_list u_free_list (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .free_push_valid   (free_push_valid),
    .free_push_chan    (free_push_chan),
    .free_push_frame   (free_push_frame),
    .free_push_done    (free_push_done),
    .free_push_error   (free_push_error),
    .alloc_valid       (alloc_valid),
    .alloc_chan        (alloc_chan),
    .alloc_grant       (alloc_grant),
    .alloc_refuse      (alloc_refuse),
    .alloc_frame_valid (alloc_frame_valid),
    .alloc_frame       (alloc_frame),
    .return_valid      (return_valid),
    .return_write      (return_write),
    .return_chan       (return_chan),
    .return_frame      (return_frame),
    .return_grant      (return_grant),
    .free_count        (free_count)
  );

  // Migration controller
  rmc_migration u_migration (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .cfg_mig_enable      (cfg_mig_enable),
    .cfg_table_base      (cfg_table_base),
    .mig_active          (mig_active),
    .mig_done_pulse      (mig_done_pulse),
    .mig_cancel_pulse    (mig_cancel_pulse),
    .source_valid        (source_valid),
    .source_chan         (source_chan),
    .target_valid        (target_valid),
    .target_chan         (target_chan),
    .alloc_valid         (alloc_valid),
    .alloc_chan          (alloc_chan),
    .alloc_grant         (alloc_grant),
    .alloc_refuse        (alloc_refuse),
    .alloc_frame_valid   (alloc_frame_valid),
    .alloc_frame         (alloc_frame),
    .return_valid        (return_valid),
    .return_write        (return_write),
    .return_chan         (return_chan),
    .return_frame        (return_frame),
    .return_grant        (return_grant),
    .offer_chan_valid    (offer_chan_valid),
    .offer_chan          (offer_chan),
    .offer_valid         (offer_valid),
    .offer_block         (offer_block),
    .offer_count         (offer_count),
    .watch_arm           (watch_arm),
    .watch_slot          (watch_slot),
    .watch_block         (watch_block),
    .watch_ack           (watch_ack),
    .watch_refuse        (watch_refuse),
    .watch_resp_slot     (watch_resp_slot),
    .watch_chan          (watch_chan),
    .watch_frame         (watch_frame),
    .watch_remapped      (watch_remapped),
    .watch_cancel        (watch_cancel),
    .watch_cancel_slot   (watch_cancel_slot),
    .slot_idle           (slot_idle),
    .commit_req          (commit_req),
    .commit_slot         (commit_slot),
    .commit_chan         (commit_chan),
    .commit_frame        (commit_frame),
    .commit_ack          (commit_ack),
    .commit_ack_slot     (commit_ack_slot),
    .update_valid        (update_valid),
    .update_slot         (update_slot),
    .mig_req_valid       (mig_req_valid),
    .mig_req_chan        (mig_req_chan),
    .mig_req_hdr         (mig_req_hdr),
    .mig_req_grant       (mig_req_grant),
    .mig_read_valid      (mig_read_valid),
    .mig_read_chan       (mig_read_chan),
    .mig_read_hdr        (mig_read_hdr),
    .mig_read_grant      (mig_read_grant),
    .copy_phase_request  (copy_phase_request),
    .copy_phase_active   (copy_phase_active),
    .table_turn_done     (table_turn_done),
    .ret_copy_valid      (ret_copy_valid),
    .ret_copy_buffer     (ret_copy_buffer),
    .ret_copy_line       (ret_copy_line),
    .ret_copy_beat       (ret_copy_beat),
    .ret_copy_data       (ret_copy_data),
    .mig_wr_valid        (mig_wr_valid),
    .mig_wr_ready        (mig_wr_ready),
    .mig_wr_chan         (mig_wr_chan),
    .mig_wr_tag          (mig_wr_tag),
    .mig_wr_beat         (mig_wr_beat),
    .mig_wr_strb         (mig_wr_strb),
    .mig_wr_data         (mig_wr_data)
  );

endmodule
