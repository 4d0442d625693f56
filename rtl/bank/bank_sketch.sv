// Bank access sketch

module bank_sketch
  import rmc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               count_valid,
  input  logic [BLOCK_W-1:0] count_block,
  output logic [7:0]         est_count,
  output logic               halve_pulse,
  output logic               clear_done,
  input  logic [23:0]        cfg_epoch_cycles
);

  typedef enum logic [1:0] {
    OP_NONE,
    OP_COUNT,
    OP_HALVE,
    OP_CLEAR
  } sketch_op_t;

  localparam int WORDS = 128;
  localparam int WORD_W = $clog2(WORDS);
  localparam int LANES = 8;
  localparam int LANE_W = $clog2(LANES);

  logic                   clearing;
  logic [WORD_W-1:0]      clear_word;
  logic                   sweeping;
  logic [WORD_W-1:0]      sweep_word;
  logic                   sweep_start;
  logic [23:0]            epoch_left;

  logic [9:0]             index0;
  logic [9:0]             index1;
  sketch_op_t             issue_op;
  logic [1:0][WORD_W-1:0] issue_word;
  logic [1:0][LANE_W-1:0] issue_lane;

  sketch_op_t             read_op;
  logic [1:0][WORD_W-1:0] read_word;
  logic [1:0][LANE_W-1:0] read_lane;
  logic [1:0][63:0]       read_data;

  sketch_op_t             update_op;
  logic [1:0][WORD_W-1:0] update_word;
  logic [1:0][LANE_W-1:0] update_lane;
  logic [1:0][63:0]       update_data;
  logic [1:0][7:0]        lane_value;
  logic [1:0][7:0]        lane_next;
  logic [1:0][63:0]       write_data;
  logic                   write_enable;

  logic                   written_valid;
  logic [1:0][WORD_W-1:0] written_word;
  logic [1:0][63:0]       written_data;

  logic [1:0][63:0]       sram_rdata;

  // Clear both rows after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_word <= '0;
    end else if (clearing) begin
      clear_word <= clear_word + 1'b1;
      if (clear_word == WORD_W'(WORDS - 1)) begin
        clearing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
    end else if (update_op == OP_CLEAR && update_word[0] == WORD_W'(WORDS - 1)) begin
      clear_done <= 1'b1;
    end
  end

  // Time the epochs
  // A start that falls inside a running sweep waits for its end, so an
  // epoch shorter than the sweep gives back-to-back sweeps.
  assign sweep_start = clear_done && !sweeping && cfg_epoch_cycles != '0 && epoch_left == 24'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || !clear_done || cfg_epoch_cycles == '0) begin
      epoch_left <= '0;
    end else if (epoch_left == '0 || sweep_start) begin
      epoch_left <= cfg_epoch_cycles;
    end else if (epoch_left != 24'd1) begin
      epoch_left <= epoch_left - 1'b1;
    end
  end

  // Sweep the rows to halve them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b0;
      sweep_word <= '0;
      halve_pulse <= 1'b0;
    end else begin
      halve_pulse <= sweep_start;
      if (sweep_start) begin
        sweeping <= 1'b1;
      end else if (sweeping) begin
        sweep_word <= sweep_word + 1'b1;
        if (sweep_word == WORD_W'(WORDS - 1)) begin
          sweeping <= 1'b0;
        end
      end
    end
  end

  // Issue one operation a cycle
  // Headers offered while the rows are cleared or swept are not counted.
  assign index0 = sketch_index0(count_block);
  assign index1 = sketch_index1(count_block);

  always_comb begin
    issue_op = OP_NONE;
    issue_word = {index1[9:3], index0[9:3]};
    if (clearing) begin
      issue_op = OP_CLEAR;
      issue_word = {clear_word, clear_word};
    end else if (sweeping) begin
      issue_op = OP_HALVE;
      issue_word = {sweep_word, sweep_word};
    end else if (count_valid) begin
      issue_op = OP_COUNT;
    end
  end

  assign issue_lane = {index1[2:0], index0[2:0]};

  // Register the read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_op <= OP_NONE;
    end else begin
      read_op <= issue_op;
    end
  end

  always_ff @(posedge clk) begin
    read_word <= issue_word;
    read_lane <= issue_lane;
  end

  // Register the update stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_op <= OP_NONE;
    end else begin
      update_op <= read_op;
    end
  end

  always_ff @(posedge clk) begin
    update_word <= read_word;
    update_lane <= read_lane;
    update_data <= read_data;
  end

  assign write_enable = update_op != OP_NONE;

  // Keep the last word written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    written_word <= update_word;
    written_data <= write_data;
  end

  // Build each row
  for (genvar row = 0; row < 2; row++) begin : g_row
    logic        base_written;
    logic [63:0] base_data;

    // Forward the word written on the read edge
    // The array returns the old word when it is read and written on one
    // edge, so the word written on that edge replaces the array data.
    assign read_data[row] = (written_valid && written_word[row] == read_word[row]) ? written_data[row] : sram_rdata[row];

    // Forward the word written one cycle later
    assign base_written = written_valid && written_word[row] == update_word[row];
    assign base_data = base_written ? written_data[row] : update_data[row];

    // Pick the lane from both words before the forwarding choice, which keeps the compare off the estimate path.
    assign lane_value[row] = base_written ? written_data[row][update_lane[row]*8 +: 8] : update_data[row][update_lane[row]*8 +: 8];

    // Increment with saturation
    assign lane_next[row] = (lane_value[row] == 8'hFF) ? lane_value[row] : lane_value[row] + 1'b1;

    // Build the word to write
    always_comb begin
      case (update_op)
        OP_COUNT: begin
          // Build the word lane by lane, since a write at a variable part-select
          // was lost when Yosys read this block back.
          for (int lane = 0; lane < LANES; lane++) begin
            write_data[row][lane*8 +: 8] = (LANE_W'(lane) == update_lane[row]) ? lane_next[row] : base_data[lane*8 +: 8];
          end
        end
        OP_HALVE: begin
          write_data[row] = (base_data >> 1) & {LANES{8'h7F}};
        end
        default: begin
          write_data[row] = '0;
        end
      endcase
    end

    sram_128x64_1r1w u_row (
      .clk   (clk),
      .ren   (issue_op == OP_COUNT || issue_op == OP_HALVE),
      .raddr (issue_word[row]),
      .rdata (sram_rdata[row]),
      .wen   (write_enable),
      .waddr (update_word[row]),
      .wdata (write_data[row])
    );
  end

  // Report the estimate
  // The sweep holds the read port, so a cycle that follows no counted header
  // reports zero rather than an unincremented estimate. The raw lanes are
  // compared, since the saturating increment keeps their order.
  always_ff @(posedge clk) begin
    if (!rst_n || update_op != OP_COUNT) begin
      est_count <= '0;
    end else if (lane_value[1] < lane_value[0]) begin
      est_count <= lane_next[1];
    end else begin
      est_count <= lane_next[0];
    end
  end

endmodule
