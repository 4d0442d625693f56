// CSR core-domain registers

module rmc_csr_core (
  input  logic        clk,
  input  logic        rst_n,

  // request from the AXI domain
  input  logic        req,
  input  logic        req_write,
  input  logic [3:0]  req_index,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        ack,
  output logic        ack_error,
  output logic [31:0] ack_rdata,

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
  input  logic [31:0] load_level
);

  localparam logic [3:0] INDEX_CTRL = 4'd1;
  localparam logic [3:0] INDEX_STATUS = 4'd2;
  localparam logic [3:0] INDEX_TABLE_BASE = 4'd4;
  localparam logic [3:0] INDEX_HOT_THRESHOLD = 4'd5;
  localparam logic [3:0] INDEX_EPOCH = 4'd6;
  localparam logic [3:0] INDEX_LOAD_THRESHOLD = 4'd7;
  localparam logic [3:0] INDEX_FREE_PUSH = 4'd8;
  localparam logic [3:0] INDEX_FREE_COUNT = 4'd9;
  localparam logic [3:0] INDEX_MIG_COUNT = 4'd10;
  localparam logic [3:0] INDEX_CANCEL_COUNT = 4'd11;
  localparam logic [3:0] INDEX_ECC_INJECT = 4'd12;
  localparam logic [3:0] INDEX_ECC_CORRECTED = 4'd13;
  localparam logic [3:0] INDEX_ECC_DETECTED = 4'd14;
  localparam logic [3:0] INDEX_LOAD = 4'd15;

  logic        req_sync;
  logic        start;
  logic        push_wait;
  logic [31:0] read_data;
  logic [27:0] byte_mask;
  logic [27:0] merged;

  logic [5:0]  inject_index0;
  logic        inject_enable0;
  logic [5:0]  inject_index1;
  logic        inject_enable1;
  logic [1:0]  inject_bank;

  logic        mig_done_seen;
  logic        mig_cancel_seen;
  logic [3:0]  corrected_seen;
  logic [3:0]  detected_seen;
  logic [31:0] mig_count;
  logic [31:0] cancel_count;
  logic [31:0] corrected_count;
  logic [31:0] detected_count;
  logic [2:0]  corrected_sum;
  logic [2:0]  detected_sum;

  sync_bits u_sync_request (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  assign start = req_sync && !ack && !push_wait;

  // Select the register to read
  always_comb begin
    read_data = 32'd0;
    case (req_index)
      INDEX_CTRL: read_data = {30'd0, cfg_mig_enable, cfg_enable};
      INDEX_STATUS: read_data = {24'd0, loaded_mask, 2'd0, mig_active, banks_ready};
      INDEX_TABLE_BASE: read_data = {4'd0, cfg_table_base};
      INDEX_HOT_THRESHOLD: read_data = {24'd0, cfg_hot_threshold};
      INDEX_EPOCH: read_data = {8'd0, cfg_epoch_cycles};
      INDEX_LOAD_THRESHOLD: read_data = {16'd0, cfg_load_high, cfg_load_low};
      INDEX_FREE_COUNT: read_data = {1'b0, free_count[27:21], 1'b0, free_count[20:14], 1'b0, free_count[13:7], 1'b0, free_count[6:0]};
      INDEX_MIG_COUNT: read_data = mig_count;
      INDEX_CANCEL_COUNT: read_data = cancel_count;
      INDEX_ECC_INJECT: read_data = {14'd0, inject_bank, 1'b0, inject_enable1, inject_index1, 1'b0, inject_enable0, inject_index0};
      INDEX_ECC_CORRECTED: read_data = corrected_count;
      INDEX_ECC_DETECTED: read_data = detected_count;
      INDEX_LOAD: read_data = load_level;
      default: read_data = 32'd0;
    endcase
  end

  // Merge the written bytes into the old value
  assign byte_mask = {{4{req_wstrb[3]}}, {8{req_wstrb[2]}}, {8{req_wstrb[1]}}, {8{req_wstrb[0]}}};
  assign merged = (read_data[27:0] & ~byte_mask) | (req_wdata[27:0] & byte_mask);

  // Serve a request and return to zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
      push_wait <= 1'b0;
      free_push_valid <= 1'b0;
    end else if (push_wait) begin
      free_push_valid <= 1'b0;
      if (free_push_done || free_push_error) begin
        ack <= 1'b1;
        push_wait <= 1'b0;
      end
    end else if (start) begin
      if (req_write && req_index == INDEX_FREE_PUSH) begin
        free_push_valid <= 1'b1;
        push_wait <= 1'b1;
      end else begin
        ack <= 1'b1;
      end
    end else if (ack && !req_sync) begin
      ack <= 1'b0;
    end
  end

  // Hold the response and the pushed frame
  always_ff @(posedge clk) begin
    if (rst_n && push_wait) begin
      ack_error <= free_push_error;
    end else if (rst_n && start) begin
      ack_error <= 1'b0;
      ack_rdata <= read_data;
      free_push_chan <= req_wdata[29:28];
      free_push_frame <= req_wdata[27:0];
    end
  end

  // Write the configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_mig_enable <= 1'b0;
      cfg_table_base <= 28'd0;
      cfg_hot_threshold <= 8'd16;
      cfg_epoch_cycles <= 24'h01_0000;
      cfg_load_low <= 8'h40;
      cfg_load_high <= 8'h70;
    end else if (start && req_write) begin
      case (req_index)
        INDEX_CTRL: begin
          cfg_enable <= merged[0];
          cfg_mig_enable <= merged[1];
        end
        INDEX_TABLE_BASE: cfg_table_base <= merged[27:0];
        INDEX_HOT_THRESHOLD: cfg_hot_threshold <= merged[7:0];
        INDEX_EPOCH: cfg_epoch_cycles <= merged[23:0];
        INDEX_LOAD_THRESHOLD: begin
          cfg_load_low <= merged[7:0];
          cfg_load_high <= merged[15:8];
        end
        default: ;
      endcase
    end
  end

  // Load the injection fields and pulse the selected bank. Strobes are
  // ignored here because any write to this register acts on all of it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_index0 <= 6'd0;
      inject_enable0 <= 1'b0;
      inject_index1 <= 6'd0;
      inject_enable1 <= 1'b0;
      inject_bank <= 2'd0;
      ecc_inject_arm <= 4'd0;
    end else if (start && req_write && req_index == INDEX_ECC_INJECT) begin
      inject_index0 <= req_wdata[5:0];
      inject_enable0 <= req_wdata[6];
      inject_index1 <= req_wdata[13:8];
      inject_enable1 <= req_wdata[14];
      inject_bank <= req_wdata[17:16];
      ecc_inject_arm <= req_wdata[31] ? 4'd1 << req_wdata[17:16] : 4'd0;
    end else begin
      ecc_inject_arm <= 4'd0;
    end
  end

  assign ecc_inject_bits = {1'b0, inject_enable1, inject_index1, 1'b0, inject_enable0, inject_index0};

  // Register the event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mig_done_seen <= 1'b0;
      mig_cancel_seen <= 1'b0;
      corrected_seen <= 4'd0;
      detected_seen <= 4'd0;
    end else begin
      mig_done_seen <= mig_done_pulse;
      mig_cancel_seen <= mig_cancel_pulse;
      corrected_seen <= ecc_corrected;
      detected_seen <= ecc_detected;
    end
  end

  // Add up the banks' pulses
  assign corrected_sum = 3'(corrected_seen[0]) + 3'(corrected_seen[1]) + 3'(corrected_seen[2]) + 3'(corrected_seen[3]);
  assign detected_sum = 3'(detected_seen[0]) + 3'(detected_seen[1]) + 3'(detected_seen[2]) + 3'(detected_seen[3]);

  // Count events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mig_count <= 32'd0;
      cancel_count <= 32'd0;
      corrected_count <= 32'd0;
      detected_count <= 32'd0;
    end else begin
      mig_count <= mig_count + 32'(mig_done_seen);
      cancel_count <= cancel_count + 32'(mig_cancel_seen);
      corrected_count <= corrected_count + 32'(corrected_sum);
      detected_count <= detected_count + 32'(detected_sum);
    end
  end

endmodule
