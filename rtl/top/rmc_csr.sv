// CSR block and AXI4-Lite slave

module rmc_csr (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ref_clk_root,
  input  logic        ref_rst_n_sync,

  // AXI4-Lite
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // configuration
  output logic        cfg_enable,
  output logic        cfg_mig_enable,
  output logic [27:0] cfg_table_base,
  output logic [7:0]  cfg_hot_threshold,
  output logic [23:0] cfg_epoch_cycles,
  output logic [7:0]  cfg_load_low,
  output logic [7:0]  cfg_load_high,

  // error injection
  output logic [3:0]  ecc_inject_arm,
  output logic [15:0] ecc_inject_bits,

  // free list refill
  output logic        free_push_valid,
  output logic [1:0]  free_push_chan,
  output logic [27:0] free_push_frame,
  input  logic        free_push_done,
  input  logic        free_push_error,

  // status and events
  input  logic [27:0] free_count,
  input  logic        mig_done_pulse,
  input  logic        mig_cancel_pulse,
  input  logic [3:0]  ecc_corrected,
  input  logic [3:0]  ecc_detected,
  input  logic        banks_ready,
  input  logic        mig_active,
  input  logic [3:0]  loaded_mask,
  input  logic [31:0] load_level,

  // PLL control
  output logic [7:0]  pll_div,
  output logic        pll_en,
  input  logic        pll_lock
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;
  localparam logic [31:0] ID_VALUE = 32'h524D_4301;

  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_UNUSED = 10'd3;
  localparam logic [9:0] INDEX_LOAD = 10'd15;
  localparam logic [9:0] INDEX_PLL_DIV = 10'd16;
  localparam logic [9:0] INDEX_PLL_CTRL = 10'd17;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_DISPATCH,
    ST_CORE_WAIT,
    ST_PLL_WAIT,
    ST_RESPOND
  } state_t;

  typedef enum logic [1:0] {
    TARGET_ID,
    TARGET_CORE,
    TARGET_PLL,
    TARGET_NONE
  } target_t;

  logic        aw_full;
  logic [11:0] aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_full;
  logic [11:0] ar_addr;

  state_t      state;
  state_t      state_next;
  logic        take_write;
  logic        take_read;
  logic        last_write;
  logic [11:0] take_addr;
  logic [9:0]  take_index;
  target_t     take_target;

  logic        current_write;
  logic [9:0]  current_index;
  logic [31:0] current_wdata;
  logic [3:0]  current_wstrb;
  target_t     current_target;

  logic        core_req;
  logic        core_req_next;
  logic        core_ack;
  logic        core_ack_sync;
  logic        core_ack_error;
  logic [31:0] core_ack_rdata;
  logic        core_rst_n_seen;

  logic        pll_req;
  logic        pll_req_next;
  logic        pll_ack;
  logic        pll_ack_sync;
  logic [7:0]  pll_ack_rdata;
  logic        ref_rst_n_seen;
  logic        pll_lock_seen;

  logic        respond;
  logic [1:0]  response_code;
  logic [31:0] response_data;

  logic        bvalid;
  logic        rvalid;

  // Gate the handshakes with the reset, which asserts without a clock
  assign axi_awready = axi_rst_n && !aw_full;
  assign axi_wready = axi_rst_n && !w_full;
  assign axi_arready = axi_rst_n && !ar_full;
  assign axi_bvalid = axi_rst_n && bvalid;
  assign axi_rvalid = axi_rst_n && rvalid;

  // Pick a write or a read, taking turns when both wait
  assign take_write = state == ST_IDLE && aw_full && w_full && (!ar_full || !last_write);
  assign take_read = state == ST_IDLE && ar_full && !take_write;
  assign take_addr = take_write ? aw_addr : ar_addr;
  assign take_index = take_addr[11:2];

  // Decode the register's domain. A misaligned address matches no register.
  always_comb begin
    if (take_addr[1:0] != 2'b00) begin
      take_target = TARGET_NONE;
    end else if (take_index == INDEX_ID) begin
      take_target = TARGET_ID;
    end else if (take_index == INDEX_PLL_DIV || take_index == INDEX_PLL_CTRL) begin
      take_target = TARGET_PLL;
    end else if (take_index <= INDEX_LOAD && take_index != INDEX_UNUSED) begin
      take_target = TARGET_CORE;
    end else begin
      take_target = TARGET_NONE;
    end
  end

  // Hold the address and data channels
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        aw_full <= 1'b1;
      end else if (take_write) begin
        aw_full <= 1'b0;
      end

      if (axi_wvalid && axi_wready) begin
        w_full <= 1'b1;
      end else if (take_write) begin
        w_full <= 1'b0;
      end

      if (axi_arvalid && axi_arready) begin
        ar_full <= 1'b1;
      end else if (take_read) begin
        ar_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_awvalid && axi_awready) begin
      aw_addr <= axi_awaddr;
    end
    if (axi_wvalid && axi_wready) begin
      w_data <= axi_wdata;
      w_strb <= axi_wstrb;
    end
    if (axi_arvalid && axi_arready) begin
      ar_addr <= axi_araddr;
    end
  end

  // Capture the transaction being served. These flops are also the held
  // request data for both other domains, so they change only in idle.
  always_ff @(posedge axi_clk) begin
    if (take_write || take_read) begin
      current_write <= take_write;
      current_index <= take_index;
      current_wdata <= w_data;
      current_wstrb <= w_strb;
      current_target <= take_target;
    end
  end

  // Step through dispatch, wait and response
  always_comb begin
    state_next = state;
    core_req_next = core_req;
    pll_req_next = pll_req;
    respond = 1'b0;
    response_code = RESP_OKAY;
    response_data = 32'd0;

    case (state)
      ST_IDLE: begin
        if (take_write || take_read) begin
          state_next = ST_DISPATCH;
        end
      end

      ST_DISPATCH: begin
        case (current_target)
          TARGET_ID: begin
            respond = 1'b1;
            response_data = current_write ? 32'd0 : ID_VALUE;
          end
          TARGET_CORE: begin
            if (!core_rst_n_seen) begin
              respond = 1'b1;
              response_code = RESP_SLVERR;
            end else if (!core_ack_sync) begin
              core_req_next = 1'b1;
              state_next = ST_CORE_WAIT;
            end
          end
          TARGET_PLL: begin
            if (!ref_rst_n_seen) begin
              respond = 1'b1;
              response_code = RESP_SLVERR;
            end else if (!pll_ack_sync) begin
              pll_req_next = 1'b1;
              state_next = ST_PLL_WAIT;
            end
          end
          default: begin
            respond = 1'b1;
            response_code = RESP_DECERR;
          end
        endcase
      end

      // Give up on a domain that enters reset, so the bus never hangs
      ST_CORE_WAIT: begin
        if (!core_rst_n_seen) begin
          respond = 1'b1;
          response_code = RESP_SLVERR;
          core_req_next = 1'b0;
        end else if (core_ack_sync) begin
          respond = 1'b1;
          response_code = core_ack_error ? RESP_SLVERR : RESP_OKAY;
          response_data = current_write ? 32'd0 : core_ack_rdata;
          core_req_next = 1'b0;
        end
      end

      ST_PLL_WAIT: begin
        if (!ref_rst_n_seen) begin
          respond = 1'b1;
          response_code = RESP_SLVERR;
          pll_req_next = 1'b0;
        end else if (pll_ack_sync) begin
          respond = 1'b1;
          pll_req_next = 1'b0;
          if (current_write) begin
            response_data = 32'd0;
          end else if (current_index == INDEX_PLL_CTRL) begin
            response_data = {30'd0, pll_lock_seen, pll_ack_rdata[0]};
          end else begin
            response_data = {24'd0, pll_ack_rdata};
          end
        end
      end

      ST_RESPOND: begin
        if ((bvalid && axi_bready) || (rvalid && axi_rready)) begin
          state_next = ST_IDLE;
        end
      end

      default: state_next = ST_IDLE;
    endcase

    if (respond) begin
      state_next = ST_RESPOND;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state <= ST_IDLE;
      last_write <= 1'b0;
      core_req <= 1'b0;
      pll_req <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      state <= state_next;
      core_req <= core_req_next;
      pll_req <= pll_req_next;

      if (take_write || take_read) begin
        last_write <= take_write;
      end

      if (respond && current_write) begin
        bvalid <= 1'b1;
      end else if (axi_bready) begin
        bvalid <= 1'b0;
      end

      if (respond && !current_write) begin
        rvalid <= 1'b1;
      end else if (axi_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  // Hold the response until it is taken
  always_ff @(posedge axi_clk) begin
    if (respond && current_write) begin
      axi_bresp <= response_code;
    end
    if (respond && !current_write) begin
      axi_rresp <= response_code;
      axi_rdata <= response_data;
    end
  end

  // Bring the other domains' state into this one
  sync_bits u_sync_core_ack (
    .clk (axi_clk),
    .d   (core_ack),
    .q   (core_ack_sync)
  );

  sync_bits u_sync_core_reset (
    .clk (axi_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_seen)
  );

  sync_bits u_sync_pll_ack (
    .clk (axi_clk),
    .d   (pll_ack),
    .q   (pll_ack_sync)
  );

  sync_bits u_sync_ref_reset (
    .clk (axi_clk),
    .d   (ref_rst_n_sync),
    .q   (ref_rst_n_seen)
  );

  sync_bits u_sync_pll_lock (
    .clk (axi_clk),
    .d   (pll_lock),
    .q   (pll_lock_seen)
  );

  // Core-domain registers
  rmc_csr_core u_core (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .req               (core_req),
    .req_write         (current_write),
    .req_index         (current_index[3:0]),
    .req_wdata         (current_wdata),
    .req_wstrb         (current_wstrb),
    .ack               (core_ack),
    .ack_error         (core_ack_error),
    .ack_rdata         (core_ack_rdata),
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
    .banks_ready       (banks_ready),
    .mig_active        (mig_active),
    .loaded_mask       (loaded_mask),
    .load_level        (load_level)
  );

  // Reference-domain PLL registers
  rmc_csr_pll u_pll_regs (
    .clk        (ref_clk_root),
    .rst_n      (ref_rst_n_sync),
    .req        (pll_req),
    .req_write  (current_write),
    .req_select (current_index[0]),
    .req_wdata  (current_wdata[7:0]),
    .req_wstrb  (current_wstrb[0]),
    .ack        (pll_ack),
    .ack_rdata  (pll_ack_rdata),
    .pll_div    (pll_div),
    .pll_en     (pll_en)
  );

endmodule
