// Model of the rmc_pll macro

module rmc_pll (
  input  logic       ref_clk,
  input  logic [7:0] div,
  input  logic       en,
  output logic       clk_out,
  output logic       lock
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime LOCK_TIME = 2us;

  realtime    last_ref_edge = 0.0;
  realtime    ref_period = 0.0;
  realtime    half_period = 0.0;
  realtime    settle_start = 0.0;
  logic [7:0] div_sampled = 8'd0;
  logic       en_sampled = 1'b0;
  logic       running = 1'b0;

  initial begin
    clk_out = 1'b0;
    lock = 1'b0;
  end

  // Measure the reference and sample the controls
  initial forever begin
    @(posedge ref_clk);
    if (last_ref_edge > 0.0) begin
      ref_period = $realtime - last_ref_edge;
    end
    last_ref_edge = $realtime;

    if (div !== div_sampled || en !== en_sampled) begin
      settle_start = $realtime;
      lock = 1'b0;
    end
    div_sampled = div;
    en_sampled = en;

    running = en_sampled === 1'b1 && div_sampled != 8'd0 && ^div_sampled !== 1'bx && ref_period > 0.0;
    if (running) begin
      half_period = ref_period / div_sampled / 2.0;
    end

    // Report lock once the settings have been steady long enough
    if (!running) begin
      lock = 1'b0;
    end else if ($realtime - settle_start >= LOCK_TIME) begin
      lock = 1'b1;
    end
  end

  // Generate the output clock
  initial forever begin
    if (running) begin
      #(half_period);
      clk_out = ~clk_out;
    end else begin
      clk_out = 1'b0;
      wait (running);
    end
  end

endmodule
