// Channel load monitor

module rmc_load_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] host_in_use,
  input  logic [7:0]  cfg_load_low,
  input  logic [7:0]  cfg_load_high,
  input  logic [27:0] free_count,
  output logic [31:0] load_level,
  output logic [3:0]  loaded_mask,
  output logic        source_valid,
  output logic [1:0]  source_chan,
  output logic        target_valid,
  output logic [1:0]  target_chan
);

  logic [15:0] host_q;
  logic [7:0]  load_q [4];
  logic [3:0]  loaded_q;
  logic [3:0]  eligible_q;
  logic [3:0]  has_frame;

  logic        source_low_valid;
  logic [1:0]  source_low_chan;
  logic [7:0]  source_low_load;
  logic        source_high_valid;
  logic [1:0]  source_high_chan;
  logic [7:0]  source_high_load;
  logic        source_pick_high;

  logic        target_low_valid;
  logic [1:0]  target_low_chan;
  logic [7:0]  target_low_load;
  logic        target_high_valid;
  logic [1:0]  target_high_chan;
  logic [7:0]  target_high_load;
  logic        target_pick_high;

  // Register the crossbar's host request counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_q <= '0;
    end else begin
      host_q <= host_in_use;
    end
  end

  // Average the host requests in use per channel. Copy reads, copy writes and table writes are
  // left out, so that a copy never loads its own channels and starts another migration.
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [7:0] scaled;
    logic [7:0] load_eighth;
    logic [7:0] step;

    // Step by (requests * 16 - load) / 8, rounded down, so that the average falls all the way to zero
    assign scaled = {3'b000, host_q[4*c +: 4], 1'b0};
    assign load_eighth = {3'b000, load_q[c][7:3]} + {7'd0, |load_q[c][2:0]};
    assign step = scaled - load_eighth;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        load_q[c] <= '0;
      end else begin
        load_q[c] <= load_q[c] + step;
      end
    end

    // Apply the hysteresis
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        loaded_q[c] <= 1'b0;
      end else if (load_q[c] >= cfg_load_high) begin
        loaded_q[c] <= 1'b1;
      end else if (load_q[c] <= cfg_load_low) begin
        loaded_q[c] <= 1'b0;
      end
    end

    // Mark channels that can take a block
    assign has_frame[c] = free_count[7*c +: 7] != 7'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        eligible_q[c] <= 1'b0;
      end else begin
        eligible_q[c] <= (load_q[c] < cfg_load_low) && has_frame[c] && !loaded_q[c];
      end
    end
  end

  // Pick the busiest loaded channel in each half
  always_comb begin
    source_low_valid = loaded_q[0] || loaded_q[1];
    source_low_chan = 2'd0;
    source_low_load = load_q[0];
    if (loaded_q[1] && (!loaded_q[0] || load_q[1] > load_q[0])) begin
      source_low_chan = 2'd1;
      source_low_load = load_q[1];
    end

    source_high_valid = loaded_q[2] || loaded_q[3];
    source_high_chan = 2'd2;
    source_high_load = load_q[2];
    if (loaded_q[3] && (!loaded_q[2] || load_q[3] > load_q[2])) begin
      source_high_chan = 2'd3;
      source_high_load = load_q[3];
    end

    source_pick_high = source_high_valid && (!source_low_valid || source_high_load > source_low_load);
  end

  // Pick the least loaded eligible channel in each half
  always_comb begin
    target_low_valid = eligible_q[0] || eligible_q[1];
    target_low_chan = 2'd0;
    target_low_load = load_q[0];
    if (eligible_q[1] && (!eligible_q[0] || load_q[1] < load_q[0])) begin
      target_low_chan = 2'd1;
      target_low_load = load_q[1];
    end

    target_high_valid = eligible_q[2] || eligible_q[3];
    target_high_chan = 2'd2;
    target_high_load = load_q[2];
    if (eligible_q[3] && (!eligible_q[2] || load_q[3] < load_q[2])) begin
      target_high_chan = 2'd3;
      target_high_load = load_q[3];
    end

    target_pick_high = target_high_valid && (!target_low_valid || target_high_load < target_low_load);
  end

  // Register the choices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_valid <= 1'b0;
      source_chan <= 2'd0;
      target_valid <= 1'b0;
      target_chan <= 2'd0;
    end else begin
      source_valid <= source_low_valid || source_high_valid;
      source_chan <= source_pick_high ? source_high_chan : source_low_chan;
      target_valid <= target_low_valid || target_high_valid;
      target_chan <= target_pick_high ? target_high_chan : target_low_chan;
    end
  end

  // Report to the CSR block
  assign load_level = {load_q[3], load_q[2], load_q[1], load_q[0]};
  assign loaded_mask = loaded_q;

endmodule
