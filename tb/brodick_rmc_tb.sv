// Brodick-RMC top-level testbench
`timescale 1ns / 1ps
`include "tb/rmc_scoreboard.sv"

module brodick_rmc_tb;
  import rmc_ref_model::*;
  import rmc_scoreboard::*;

  // Clocks, resets and test pins
  logic ref_clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic scan_clk = 1'b0;
  logic ref_rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic core_clk_out;

  // Host link
  logic host_rd_valid;
  logic host_rd_ready;
  logic [79:0] host_rd_hdr;
  logic host_wr_valid;
  logic host_wr_ready;
  logic [79:0] host_wr_hdr;

  // DDR ports
  logic [3:0] req_valid;
  logic [79:0] req_hdr[4];
  logic [3:0] req_credit;
  logic [3:0] port_rst_n;

  // Migration ports
  logic mig_ret_valid = 1'b0;
  logic [15:0] mig_ret_tag = '0;
  logic [1:0] mig_ret_beat = '0;
  logic [127:0] mig_ret_data = '0;
  logic mig_wr_valid;
  logic mig_wr_ready = 1'b1;
  logic [1:0] mig_wr_chan;
  logic [15:0] mig_wr_tag;
  logic [1:0] mig_wr_beat;
  logic [15:0] mig_wr_strb;
  logic [127:0] mig_wr_data;

  // Pass-through
  logic fab_in_valid = 1'b0;
  logic [287:0] fab_in_data = '0;
  logic fab_out_valid;
  logic [287:0] fab_out_data;

  // AXI4-Lite
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  brodick_rmc dut (
    .ref_clk         (ref_clk),
    .ref_rst_n       (ref_rst_n),
    .axi_aclk        (axi_aclk),
    .axi_aresetn     (axi_aresetn),
    .rst_n           (rst_n),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .core_clk_out    (core_clk_out),
    .host_rd_valid   (host_rd_valid),
    .host_rd_ready   (host_rd_ready),
    .host_rd_hdr     (host_rd_hdr),
    .host_wr_valid   (host_wr_valid),
    .host_wr_ready   (host_wr_ready),
    .host_wr_hdr     (host_wr_hdr),
    .ddr0_req_valid  (req_valid[0]),
    .ddr0_req_hdr    (req_hdr[0]),
    .ddr0_req_credit (req_credit[0]),
    .ddr0_rst_n      (port_rst_n[0]),
    .ddr1_req_valid  (req_valid[1]),
    .ddr1_req_hdr    (req_hdr[1]),
    .ddr1_req_credit (req_credit[1]),
    .ddr1_rst_n      (port_rst_n[1]),
    .ddr2_req_valid  (req_valid[2]),
    .ddr2_req_hdr    (req_hdr[2]),
    .ddr2_req_credit (req_credit[2]),
    .ddr2_rst_n      (port_rst_n[2]),
    .ddr3_req_valid  (req_valid[3]),
    .ddr3_req_hdr    (req_hdr[3]),
    .ddr3_req_credit (req_credit[3]),
    .ddr3_rst_n      (port_rst_n[3]),
    .mig_ret_valid   (mig_ret_valid),
    .mig_ret_tag     (mig_ret_tag),
    .mig_ret_beat    (mig_ret_beat),
    .mig_ret_data    (mig_ret_data),
    .mig_wr_valid    (mig_wr_valid),
    .mig_wr_ready    (mig_wr_ready),
    .mig_wr_chan     (mig_wr_chan),
    .mig_wr_tag      (mig_wr_tag),
    .mig_wr_beat     (mig_wr_beat),
    .mig_wr_strb     (mig_wr_strb),
    .mig_wr_data     (mig_wr_data),
    .fab_in_valid    (fab_in_valid),
    .fab_in_data     (fab_in_data),
    .fab_out_valid   (fab_out_valid),
    .fab_out_data    (fab_out_data),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp)
  );

  rmc_host_driver u_host (
    .clk      (core_clk_out),
    .rd_valid (host_rd_valid),
    .rd_ready (host_rd_ready),
    .rd_hdr   (host_rd_hdr),
    .wr_valid (host_wr_valid),
    .wr_ready (host_wr_ready),
    .wr_hdr   (host_wr_hdr)
  );

  rmc_axi_master u_axi (
    .aclk    (axi_aclk),
    .aresetn (axi_aresetn),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp)
  );

  rmc_ddr_channel u_ddr0 (
    .clk (core_clk_out), .channel (2'd0), .port_rst_n (port_rst_n[0]),
    .req_valid (req_valid[0]), .req_hdr (req_hdr[0]), .req_credit (req_credit[0]),
    .wr_valid (mig_wr_valid), .wr_ready (mig_wr_ready), .wr_chan (mig_wr_chan), .wr_tag (mig_wr_tag),
    .wr_beat (mig_wr_beat), .wr_strb (mig_wr_strb), .wr_data (mig_wr_data)
  );

  rmc_ddr_channel u_ddr1 (
    .clk (core_clk_out), .channel (2'd1), .port_rst_n (port_rst_n[1]),
    .req_valid (req_valid[1]), .req_hdr (req_hdr[1]), .req_credit (req_credit[1]),
    .wr_valid (mig_wr_valid), .wr_ready (mig_wr_ready), .wr_chan (mig_wr_chan), .wr_tag (mig_wr_tag),
    .wr_beat (mig_wr_beat), .wr_strb (mig_wr_strb), .wr_data (mig_wr_data)
  );

  rmc_ddr_channel u_ddr2 (
    .clk (core_clk_out), .channel (2'd2), .port_rst_n (port_rst_n[2]),
    .req_valid (req_valid[2]), .req_hdr (req_hdr[2]), .req_credit (req_credit[2]),
    .wr_valid (mig_wr_valid), .wr_ready (mig_wr_ready), .wr_chan (mig_wr_chan), .wr_tag (mig_wr_tag),
    .wr_beat (mig_wr_beat), .wr_strb (mig_wr_strb), .wr_data (mig_wr_data)
  );

  rmc_ddr_channel u_ddr3 (
    .clk (core_clk_out), .channel (2'd3), .port_rst_n (port_rst_n[3]),
    .req_valid (req_valid[3]), .req_hdr (req_hdr[3]), .req_credit (req_credit[3]),
    .wr_valid (mig_wr_valid), .wr_ready (mig_wr_ready), .wr_chan (mig_wr_chan), .wr_tag (mig_wr_tag),
    .wr_beat (mig_wr_beat), .wr_strb (mig_wr_strb), .wr_data (mig_wr_data)
  );

  // Run settings
  string test_name;
  real ref_period_ns = 10.0;
  real watchdog_us = 200.0;
  bit scan_clock_on = 1'b0;
  bit ready_allowed = 1'b0;
  bit host_up = 1'b0;
  bit pass_check_on = 1'b0;
  int write_ready_percent = 100;
  int quiet_cycles = 0;
  bit error_counts_at_end = 1'b1;
  csr_model csr = new();

  // Clock generators
  always #(ref_period_ns / 2.0) ref_clk = ~ref_clk;

  always #1.0 axi_aclk = ~axi_aclk;

  always begin
    #5.0;
    scan_clk = scan_clock_on ? ~scan_clk : 1'b0;
  end

  // Count core cycles and check order of each cycle's departures
  always @(posedge core_clk_out) begin
    settle_departures();
    cycle++;
  end

  // Judge no output before the resets have acted. Every run holds all three resets from time 0,
  // and the core stays in reset until the PLL locks, so the first core edges all fall in reset.
  int core_reset_edges = 0;
  int axi_reset_edges = 0;
  always @(posedge core_clk_out) begin
    if (core_reset_edges < 3)
      core_reset_edges++;
    if (core_reset_edges >= 3 && !core_reset_acted) begin
      core_reset_acted = 1'b1;
      $display("%0t: core reset has acted, judging core outputs from here", $time);
    end
  end

  always @(posedge axi_aclk) begin
    if (!axi_aresetn && axi_reset_edges < 3)
      axi_reset_edges++;
    if (axi_reset_edges >= 3 && !axi_reset_acted) begin
      axi_reset_acted = 1'b1;
      $display("%0t: AXI reset has acted, judging AXI outputs from here", $time);
    end
  end

  // Host ready only when firmware allows it. Judge 50 ps after the edge, because a reset that
  // the bench drives on the edge itself clears ready only in a later delta of that time step.
  // A reset at a random phase can still fall at that very instant, so look again 1 ps later
  // before failing. No clock edge lies between, so ready cannot change for any other reason.
  always @(negedge core_clk_out) begin
    #0.05;
    if (core_reset_acted && (host_rd_ready || host_wr_ready) && (!ready_allowed || !rst_n)) begin
      #0.001;
      if ((host_rd_ready || host_wr_ready) && (!ready_allowed || !rst_n))
        error($sformatf("host ready high (rd %b wr %b) before CTRL.enable or in reset", host_rd_ready, host_wr_ready));
    end
    quiet_cycles = rst_n ? quiet_cycles + 1 : 0;
  end

  always @(negedge rst_n) begin
    ready_allowed = 1'b0;
    #0.05;
    if (host_rd_ready || host_wr_ready)
      error("host ready still high just after rst_n fell");
  end

  // Core reset seen by the channels
  logic port_rst_seen = 1'b1;
  always @(negedge core_clk_out) begin
    if (core_reset_acted) begin
      if (port_rst_n != 4'hF && port_rst_n != 4'h0)
        error($sformatf("ddrN_rst_n differ: %b", port_rst_n));
      if (!port_rst_n[0] && port_rst_seen)
        core_reset();
      port_rst_seen = port_rst_n[0];
    end
  end

  // Rebuild the channel loads from the ports
  always @(negedge core_clk_out)
    load_cycle(req_valid, req_credit, !core_reset_acted || !port_rst_n[0]);

  // Write data ready. It is drawn on a falling edge and driven just after the next rising edge, so
  // that the channel models read on each falling edge the value that the next rising edge takes.
  bit ready_draw = 1'b1;
  always @(negedge core_clk_out)
    ready_draw <= $urandom_range(99) < write_ready_percent;

  always @(posedge core_clk_out)
    mig_wr_ready <= ready_draw;

  // Return port, four beats a line
  return_t ret_line;
  int ret_beat = 4;
  always @(negedge core_clk_out) begin
    mig_ret_valid <= 1'b0;
    if (!core_reset_acted || !port_rst_n[0]) begin
      ret_beat = 4;
    end else begin
      if (ret_beat == 4) begin
        foreach (returns[i]) begin
          if (returns[i].tag[15] || !held_lines.exists(returns[i].line)) begin
            ret_line = returns[i];
            returns.delete(i);
            ret_beat = 0;
            break;
          end
        end
      end
      if (ret_beat < 4) begin
        mig_ret_valid <= 1'b1;
        mig_ret_tag <= ret_line.tag;
        mig_ret_beat <= 2'(ret_beat);
        mig_ret_data <= ret_line.data[ret_beat * 128 +: 128];
        if (ret_line.tag[15])
          copy_return(ret_line.tag);
        else if (ret_beat == 3)
          table_return(ret_line.tag, ret_line.line);
        ret_beat++;
      end
    end
  end

  // Pass-through stimulus and check
  logic fab_valid_sent[3];
  logic [287:0] fab_data_sent[3];
  always @(negedge core_clk_out) begin
    if (pass_check_on && quiet_cycles > 8 && host_up) begin
      if (fab_out_valid !== fab_valid_sent[1] || (fab_valid_sent[1] && fab_out_data !== fab_data_sent[1]))
        error($sformatf("fab_out valid %b data %h, sent two cycles earlier valid %b data %h",
                        fab_out_valid, fab_out_data[31:0], fab_valid_sent[1], fab_data_sent[1][31:0]));
    end
    fab_valid_sent[1] = fab_valid_sent[0];
    fab_data_sent[1] = fab_data_sent[0];
    if (pass_check_on) begin
      fab_in_valid <= $urandom_range(1);
      fab_in_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end
  always @(posedge core_clk_out) begin
    fab_valid_sent[0] = fab_in_valid;
    fab_data_sent[0] = fab_in_data;
  end

  // Run time limit, read again every microsecond so that a run can raise it
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    while ($realtime < watchdog_us * 1000.0)
      #1000;
    stop_run($sformatf("watchdog expired after %0.1f us in run %s", watchdog_us, test_name));
  end

  // End a run that has stopped making progress
  function automatic void stop_run(string text);
    error(text);
    $display("summary: %0d reads and %0d writes accepted, %0d headers sent, %0d headers outstanding",
             accepted_reads, accepted_writes, departed_host, outstanding_count());
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Progress watchdog. A request completes when a DDR port sends a header or returns a credit, a
  // line or write beat moves on the migration ports, or a host port takes a header. While work is
  // pending, the longest legal wait is that of a held header, which waits for a whole copy and a
  // copy read phase on its new port, and the latency check allows it PROGRESS_LIMIT cycles.
  localparam int PROGRESS_LIMIT = 6000;
  longint unsigned progress_cycle = 0;
  longint unsigned progress_gap_max = 0;
  longint unsigned host_accepted_seen = 0;
  always @(negedge core_clk_out) begin
    bit moved;
    bit pending;
    moved = req_valid != '0 || req_credit != '0 || mig_ret_valid || (mig_wr_valid && mig_wr_ready) ||
            u_host.accepted != host_accepted_seen;
    host_accepted_seen = u_host.accepted;
    pending = outstanding_count() > 0 || slots_busy() > 0 || returns.size() > 0 || migration_busy() ||
              ((host_rd_valid || host_wr_valid) && ready_allowed);
    if (!core_reset_acted || !rst_n || !port_rst_n[0] || moved || !pending) begin
      progress_cycle = cycle;
    end else begin
      if (cycle - progress_cycle > progress_gap_max)
        progress_gap_max = cycle - progress_cycle;
      if (cycle - progress_cycle > PROGRESS_LIMIT)
        stop_run($sformatf("no request completed in %0d cycles: %0d headers outstanding, %0d channel slots busy, %0d lines to return, host offering %b%b",
                           PROGRESS_LIMIT, outstanding_count(), slots_busy(), returns.size(), host_rd_valid, host_wr_valid));
    end
    if (cycle % 256 == 0)
      check_oldest_header();
    if (cycle % 16 == 0)
      fill_wait_scan();
  end

  // A header older than the latency limit of a migrated block has stalled
  function automatic void check_oldest_header();
    foreach (outstanding[t]) begin
      if (cycle - outstanding[t].accept_cycle > longint'(3 * latency_bound)) begin
        stop_run($sformatf("header %h to block %h accepted at cycle %0d has not left after %0d cycles", outstanding[t].hdr,
                           hdr_block(outstanding[t].hdr), outstanding[t].accept_cycle, cycle - outstanding[t].accept_cycle));
        return;
      end
    end
  endfunction

  // Register access helpers
  task automatic csr_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF, logic [1:0] expect_resp = RESP_OKAY);
    logic [1:0] resp;
    bit completed;
    u_axi.write(addr, data, strb, resp, completed);
    if (!completed)
      error($sformatf("AXI write to %h dropped", addr));
    else if (resp !== expect_resp)
      error($sformatf("AXI write to %h answered %b, expected %b", addr, resp, expect_resp));
    if (completed && resp == RESP_OKAY)
      csr.write(addr, data, strb);
  endtask

  task automatic csr_read(logic [11:0] addr, output logic [31:0] data, input logic [1:0] expect_resp = RESP_OKAY);
    logic [1:0] resp;
    bit completed;
    u_axi.read(addr, data, resp, completed);
    if (!completed)
      error($sformatf("AXI read of %h dropped", addr));
    else if (resp !== expect_resp)
      error($sformatf("AXI read of %h answered %b, expected %b", addr, resp, expect_resp));
  endtask

  task automatic csr_expect(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    csr_read(addr, data);
    if ((data & mask) !== (value & mask))
      error($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, value, mask));
  endtask

  function automatic int field(logic [31:0] value, int chan);
    return int'(value[chan * 8 +: 8]);
  endfunction

  // Core cycles
  task automatic cycles(int n);
    repeat (n) @(negedge core_clk_out);
  endtask

  // Wait for PLL lock
  task automatic wait_lock();
    logic [31:0] data;
    logic [1:0] resp;
    bit completed;
    for (int i = 0; i < 400; i++) begin
      u_axi.read(CSR_PLL_CTRL, data, resp, completed);
      if (completed && resp == RESP_OKAY && data[1])
        return;
      #100;
    end
    error("PLL lock not seen in 40 us");
  endtask

  // Firmware start after a core reset
  task automatic firmware_start(logic [31:0] ctrl = 32'h1);
    logic [31:0] data;
    logic [1:0] resp;
    bit completed;
    bit ready;
    ready = 0;
    for (int i = 0; i < 400 && !ready; i++) begin
      u_axi.read(CSR_STATUS, data, resp, completed);
      if (completed && resp == RESP_OKAY && data[0])
        ready = 1;
      else if (completed && resp != RESP_OKAY && resp != RESP_SLVERR)
        error($sformatf("STATUS answered %b during start", resp));
      else
        #20;
    end
    if (!ready)
      error("STATUS never showed the banks ready");
    if (host_rd_ready || host_wr_ready)
      error("host ready high before CTRL.enable");
    csr_write(CSR_TABLE_BASE, 32'(table_base));
    ready_allowed = 1'b1;
    csr_write(CSR_CTRL, ctrl);
    host_up = 1'b1;
    $display("cycle %0d: firmware enabled the block, CTRL %h", cycle, ctrl);
  endtask

  // Power-up of all three domains
  task automatic power_up(logic [31:0] ctrl = 32'h1);
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    ref_rst_n = 1'b0;
    #60;
    ref_rst_n = 1'b1;
    axi_aresetn = 1'b1;
    #5;
    rst_n = 1'b1;
    wait_lock();
    $display("PLL locked at %0t", $time);
    firmware_start(ctrl);
  endtask

  // Fill one channel's free queue
  task automatic push_frames(int chan, int count);
    for (int i = 0; i < count; i++) begin
      logic [27:0] frame;
      frame = next_free_frame(chan);
      csr_write(CSR_FREE_PUSH, {2'b0, 2'(chan), frame});
      free_pool[chan][frame] = 1;
    end
  endtask

  // Frames in all free queues, as the bench expects them
  function automatic int queued_frames();
    int count;
    count = 0;
    for (int c = 0; c < CHANNELS; c++)
      count += free_pool[c].size();
    return count;
  endfunction

  // Push one frame, expecting the answer that the free-list rule gives with no migration in progress
  task automatic free_push(logic [1:0] chan, logic [27:0] frame, logic [3:0] strb = 4'hF);
    bit refused;
    refused = free_push_refused(queued_frames(), 0, chan, frame);
    csr_write(CSR_FREE_PUSH, {2'b0, chan, frame}, strb, refused ? RESP_SLVERR : RESP_OKAY);
    if (!refused)
      free_pool[chan][frame] = 1;
  endtask

  // Channel service times
  task automatic service(int chan, int low, int high, int outliers = 10);
    case (chan)
      0: begin u_ddr0.service_min = low; u_ddr0.service_max = high; u_ddr0.outlier_percent = outliers; end
      1: begin u_ddr1.service_min = low; u_ddr1.service_max = high; u_ddr1.outlier_percent = outliers; end
      2: begin u_ddr2.service_min = low; u_ddr2.service_max = high; u_ddr2.outlier_percent = outliers; end
      default: begin u_ddr3.service_min = low; u_ddr3.service_max = high; u_ddr3.outlier_percent = outliers; end
    endcase
  endtask

  // Finish at most one request every given number of cycles
  task automatic pace(int chan, int cycles_per_request);
    case (chan)
      0: u_ddr0.pace = cycles_per_request;
      1: u_ddr1.pace = cycles_per_request;
      2: u_ddr2.pace = cycles_per_request;
      default: u_ddr3.pace = cycles_per_request;
    endcase
  endtask

  task automatic service_all(int low, int high, int outliers = 10);
    for (int c = 0; c < CHANNELS; c++)
      service(c, low, high, outliers);
  endtask

  task automatic stall(int chan, bit on);
    case (chan)
      0: u_ddr0.stalled = on;
      1: u_ddr1.stalled = on;
      2: u_ddr2.stalled = on;
      default: u_ddr3.stalled = on;
    endcase
  endtask

  function automatic int host_slots_busy();
    int count;
    count = 0;
    foreach (u_ddr0.slots[i])
      count += int'(u_ddr0.slots[i].rec != null);
    foreach (u_ddr1.slots[i])
      count += int'(u_ddr1.slots[i].rec != null);
    foreach (u_ddr2.slots[i])
      count += int'(u_ddr2.slots[i].rec != null);
    foreach (u_ddr3.slots[i])
      count += int'(u_ddr3.slots[i].rec != null);
    return count;
  endfunction

  function automatic int slots_busy();
    return u_ddr0.slots.size() + u_ddr1.slots.size() + u_ddr2.slots.size() + u_ddr3.slots.size();
  endfunction

  // Stop host traffic and wait until everything has left and finished
  task automatic drain(int limit = 20000);
    int waited;
    u_host.read_on = 0;
    u_host.write_on = 0;
    waited = 0;
    while ((host_rd_valid || host_wr_valid || outstanding_count() > 0 || slots_busy() > 0 || returns.size() > 0 || ret_beat < 4)
           && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit)
      error($sformatf("traffic did not drain in %0d cycles: %0d headers outstanding, %0d channel slots busy",
                      limit, outstanding_count(), slots_busy()));
    else
      $display("cycle %0d: drained, %0d host headers sent, %0d reads checked", cycle, departed_host, checked_reads);
  endtask

  // Random host blocks, optionally homed on one channel
  logic [27:0] used_blocks[logic [27:0]];
  function automatic logic [27:0] new_block(int home = -1, int set = -1);
    logic [27:0] block;
    forever begin
      block = 28'($urandom_range(28'h07F_FFFF));
      if (set >= 0)
        block[7:0] = 8'(set);
      if ((home < 0 || home_channel(block) == 2'(home)) && !used_blocks.exists(block)) begin
        used_blocks[block] = block;
        return block;
      end
    end
  endfunction

  // Frame of a channel anywhere in the 28-bit range, outside the table and the free-queue pool
  function automatic logic [27:0] far_frame(int chan);
    logic [27:0] frame;
    logic [27:0] block;
    forever begin
      frame = 28'($urandom);
      if (home_channel(frame) == 2'(chan) && !used_blocks.exists(frame) && !remap_owner(2'(chan), frame, block) &&
          !(frame >= table_base && frame < table_base + 28'h008_0000) &&
          !(frame >= FRAME_POOL_BASE && frame < FRAME_POOL_BASE + 28'h001_0000)) begin
        used_blocks[frame] = frame;
        return frame;
      end
    end
  endfunction

  // Set of a bank that no block used so far maps to
  function automatic int unused_set(int bank);
    int set;
    bit taken;
    set = $urandom_range(255);
    for (int tries = 0; tries < 256; tries++) begin
      taken = 1'b0;
      foreach (used_blocks[b])
        if (home_channel(b) == 2'(bank) && b[7:0] == 8'(set))
          taken = 1'b1;
      if (!taken)
        return set;
      set = (set + 1) % 256;
    end
    return set;
  endfunction

  // Check that a block shares no sketch counter with the blocks given, in either row unless skipped
  function automatic bit counters_free(logic [27:0] block, logic [27:0] others[$], int skip_row = -1);
    foreach (others[i]) begin
      if (skip_row != 0 && sketch_index0(block) == sketch_index0(others[i]))
        return 0;
      if (skip_row != 1 && sketch_index1(block) == sketch_index1(others[i]))
        return 0;
    end
    return 1;
  endfunction

  // Block of a bank with sketch counters of its own. A high block has bit 24 set, which makes its
  // unwritten lines read as remapped table entries.
  function automatic logic [27:0] lone_block(int bank, logic [27:0] others[$], bit high = 1'b0);
    logic [27:0] block;
    forever begin
      block = 28'($urandom_range(28'h07F_FFFF));
      block[24] = high;
      if (home_channel(block) == 2'(bank) && !used_blocks.exists(block) && counters_free(block, others)) begin
        used_blocks[block] = block;
        return block;
      end
    end
  endfunction

  // Block of the same bank that shares one sketch counter with another block. Its counter in the
  // other row lies in the given lane of its word and is shared with none of the blocks given.
  function automatic logic [27:0] sharing_block(logic [27:0] partner, int row, int lane, logic [27:0] others[$], bit high = 1'b0);
    logic [27:0] block;
    logic [9:0] index;
    forever begin
      block = 28'($urandom_range(28'h07F_FFFF));
      block[24] = high;
      if (row == 0) begin
        index = sketch_index0(partner);
        block[9:0] = index ^ block[19:10] ^ {2'b0, block[27:20]};
      end else begin
        index = sketch_index1(partner);
        block[19:10] = index ^ {block[4:0], block[9:5]} ^ {block[27:20], 2'b0};
      end
      if (home_channel(block) == home_channel(partner) && !used_blocks.exists(block) && counters_free(block, others, row) &&
          (lane < 0 || (row == 0 ? sketch_index1(block) : sketch_index0(block)) % 8 == lane)) begin
        used_blocks[block] = block;
        return block;
      end
    end
  endfunction

  // Touch blocks once so that later accesses hit
  task automatic warm(logic [27:0] blocks[$]);
    foreach (blocks[i])
      u_host.send_one(blocks[i], 6'($urandom_range(63)), 1'b0);
    drain();
  endtask

  // Read every line of a block once
  task automatic read_block(logic [27:0] block);
    for (int l = 0; l < LINES; l++)
      u_host.send_one(block, 6'(l), 1'b0);
  endtask

  task automatic traffic(logic [27:0] pool[$], bit reads, bit writes, int percent = 100);
    u_host.pool = pool;
    u_host.offer_percent = percent;
    u_host.read_on = reads;
    u_host.write_on = writes;
  endtask

  task automatic clear_hot();
    u_host.hot.delete();
    u_host.hot_percent.delete();
    u_host.hot_write_percent.delete();
    u_host.accepted_hot.delete();
  endtask

  task automatic add_hot(logic [27:0] block, int percent, int write_percent);
    u_host.hot.push_back(block);
    u_host.hot_percent.push_back(percent);
    u_host.hot_write_percent.push_back(write_percent);
  endtask

  // Compare the migration counters with what the ports showed
  task automatic check_migration_counts();
    logic [31:0] data;
    csr_read(CSR_MIG_COUNT, data);
    $display("MIG_COUNT %0d, completions seen %0d", data, migrations_done);
    if (int'(data) != migrations_done)
      error($sformatf("MIG_COUNT %0d, completions seen at the ports %0d", data, migrations_done));
    csr_read(CSR_CANCEL_COUNT, data);
    $display("CANCEL_COUNT %0d, copies ended without update %0d", data, migrations_cancelled);
    if (int'(data) < migrations_cancelled)
      error($sformatf("CANCEL_COUNT %0d below the %0d copies that ended without update", data, migrations_cancelled));
  endtask

  task automatic check_free_counts();
    logic [31:0] data;
    csr_read(CSR_FREE_COUNT, data);
    for (int c = 0; c < CHANNELS; c++) begin
      $display("FREE_COUNT channel %0d: %0d, expected %0d", c, free_count_field(data, c), free_pool[c].size());
      if (free_count_field(data, c) != free_pool[c].size())
        error($sformatf("FREE_COUNT channel %0d reads %0d, expected %0d", c, free_count_field(data, c), free_pool[c].size()));
    end
  endtask

  // Let every copy end and stop new migrations
  task automatic settle_migrations(logic [31:0] ctrl = 32'h1);
    int waited;
    csr_write(CSR_CTRL, ctrl);
    wait_status_idle();
    waited = 0;
    while (migration_busy() && waited < 20000) begin
      cycles(1);
      waited++;
    end
    cycles(200);
    for (int b = 0; b < 2; b++)
      end_migration(b);
  endtask

  // Wait until STATUS shows no migration in progress. A copy may start just before a write of
  // CTRL that stops migration lands, and show its first read only after that write.
  task automatic wait_status_idle();
    logic [31:0] status;
    int waited;
    waited = 0;
    status = 32'h2;
    while (status[1] && waited < 20000) begin
      cycles(50);
      waited += 50;
      csr_read(CSR_STATUS, status);
    end
    if (status[1])
      error("STATUS still shows a migration in progress after 20000 cycles");
  endtask

  // Close the copies that the ports saw once the controller is idle, since a cancel sends nothing
  task automatic wait_migration_idle();
    wait_status_idle();
    cycles(200);
    for (int b = 0; b < 2; b++)
      end_migration(b);
  endtask

  // Cache entries show no error unless one was injected
  task automatic check_no_ecc_errors();
    logic [31:0] corrected;
    logic [31:0] detected;
    csr_read(CSR_ECC_CORRECTED, corrected);
    csr_read(CSR_ECC_DETECTED, detected);
    $display("cycle %0d: ECC_CORRECTED %0d, ECC_DETECTED %0d without injection", cycle, corrected, detected);
    if (corrected != 0 || detected != 0)
      error($sformatf("ECC_CORRECTED %0d and ECC_DETECTED %0d in a run without injected errors", corrected, detected));
  endtask

  // Finish a run
  task automatic finish_run();
    cycles(20);
    if (error_counts_at_end)
      check_no_ecc_errors();
    if (outstanding_count() != 0)
      error($sformatf("%0d accepted headers never left", outstanding_count()));
    $display("summary: %0d reads and %0d writes accepted, %0d headers sent, %0d reads checked, max latency %0d cycles",
             accepted_reads, accepted_writes, departed_host, checked_reads, max_latency);
    $display("longest wait with work pending and no request completed: %0d cycles (limit %0d)", progress_gap_max, PROGRESS_LIMIT);
    $display("port turns: %0d lone hits judged at a FIFO head, up to %0d headers sent on their port (limit %0d), %0d copy read phases judged, up to %0d host headers in one",
             head_judged, head_wait_max, HEAD_WAIT_LIMIT, phases_judged, phase_host_max);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Sustained hit traffic on both ports
  task automatic run_workload();
    logic [27:0] blocks[$];
    logic [31:0] data;
    real rate;
    int window;
    int started;
    service_all(4, 8, 0);
    power_up();
    csr_write(CSR_HOT_THRESHOLD, 16);
    for (int c = 0; c < CHANNELS; c++)
      push_frames(c, 4);

    // Warm 128 blocks a bank on distinct sets
    for (int k = 0; k < CHANNELS; k++)
      for (int s = 0; s < 128; s++)
        blocks.push_back(new_block(k, s * 2 + k % 2));
    $display("warming %0d blocks", blocks.size());
    warm(blocks);

    // Measure with migration off
    traffic(blocks, 1, 1);
    cycles(1000);
    csr_read(CSR_LOAD, data);
    $display("cycle %0d: LOAD %0d %0d %0d %0d", cycle, field(data, 0), field(data, 1), field(data, 2), field(data, 3));
    window = 4000;
    u_host.window_accepted = 0;
    cycles(window);
    rate = real'(u_host.window_accepted) / real'(window);
    $display("cycle %0d: %0d headers accepted in %0d cycles", cycle, u_host.window_accepted, window);
    $display("FIGURE hit_requests_per_cycle %0.3f", rate);
    if (rate < 1.99)
      error($sformatf("hit rate %0.3f below 1.99 requests a cycle", rate));

    // Enable migration with a low threshold of half a credit. Random blocks can leave one channel
    // idle for about 20 cycles, and its average then falls below the threshold, so every
    // migration is judged against the loads rebuilt from the ports rather than forbidden.
    load_low = 8;
    load_judged = 1;
    csr_write(CSR_LOAD_THRESHOLD, 32'h0000_3008);
    csr_write(CSR_CTRL, 32'h3);
    started = started_blocks.size();
    cycles(3000);
    csr_read(CSR_LOAD, data);
    $display("cycle %0d: LOAD at full hit load %0d %0d %0d %0d", cycle, field(data, 0), field(data, 1), field(data, 2), field(data, 3));
    $display("cycle %0d: %0d cycles with a channel below the low threshold, %0d migrations started", cycle, load_dip_cycles,
             started_blocks.size() - started);
    if (load_dip_cycles == 0 && started_blocks.size() != started)
      error("a migration started with no channel below the low threshold");
    drain();
  endtask

  // One header at a time to cached blocks of every bank
  task automatic run_latency();
    logic [27:0] blocks[$];
    int worst;
    service_all(4, 8, 0);
    power_up();
    for (int k = 0; k < CHANNELS; k++)
      for (int i = 0; i < 8; i++)
        blocks.push_back(new_block(k));
    warm(blocks);
    for (int k = 0; k < CHANNELS; k++)
      latency_by_bank[k] = 0;
    foreach (blocks[i]) begin
      for (int w = 0; w < 2; w++) begin
        u_host.send_one(blocks[i], 6'($urandom_range(63)), 1'(w));
        while (outstanding_count() > 0)
          cycles(1);
        cycles(3);
      end
    end
    // The specification's hit pipeline puts an uncontended hit on the pins in cycle 8, with the bank's queue
    // bypassed when empty, so every bank must take exactly that many cycles; the limit of 9 alone would let a
    // lost cycle pass.
    worst = 0;
    for (int k = 0; k < CHANNELS; k++) begin
      $display("bank %0d hit latency %0d cycles", k, latency_by_bank[k]);
      if (latency_by_bank[k] > worst)
        worst = latency_by_bank[k];
      if (latency_by_bank[k] != HIT_LATENCY)
        error($sformatf("bank %0d hit latency %0d cycles, the hit pipeline gives %0d", k, latency_by_bank[k], HIT_LATENCY));
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > HIT_LIMIT)
      error($sformatf("hit latency %0d above the limit of %0d", worst, HIT_LIMIT));
    run_replacement_order();
  endtask

  // Core clock periods against the PLL output for the reference period and PLL_DIV of 10
  task automatic check_core_period(int edges);
    realtime last;
    realtime period;
    realtime expected;
    int wrong;
    expected = ref_period_ns / 10.0;
    wrong = 0;
    @(posedge core_clk_out);
    last = $realtime;
    for (int i = 0; i < edges; i++) begin
      @(posedge core_clk_out);
      period = $realtime - last;
      last = $realtime;
      if (period < 0.98 * expected || period > 1.02 * expected)
        wrong++;
    end
    $display("cycle %0d: %0d of %0d core_clk_out periods differ from %0.3f ns", cycle, wrong, edges, expected);
    if (wrong != 0)
      error($sformatf("core_clk_out changed its period in %0d of %0d cycles", wrong, edges));
  endtask

  // Table reads of each block in a series of accesses to one empty set of four ways with tree
  // pseudo-LRU replacement. Every access, fill or hit, points the tree away from its way.
  function automatic void plru_reads(int accesses[$], output int reads[5]);
    int owner[4];
    bit [2:0] tree;
    int way;
    tree = '0;
    owner = '{-1, -1, -1, -1};
    reads = '{0, 0, 0, 0, 0};
    foreach (accesses[i]) begin
      way = -1;
      for (int w = 0; w < 4; w++)
        if (owner[w] == accesses[i])
          way = w;
      if (way < 0) begin
        way = tree[0] ? 2 + int'(tree[2]) : int'(tree[1]);
        owner[way] = accesses[i];
        reads[accesses[i]]++;
      end
      tree[0] = way < 2;
      if (way < 2)
        tree[1] = way == 0;
      else
        tree[2] = way == 2;
    end
  endfunction

  // Five blocks of one unused set in every bank, reused in a fixed order one access at a time
  task automatic run_replacement_order();
    int accesses[$];
    int expected[5];
    logic [27:0] blocks[CHANNELS][5];
    int wrong;
    accesses = '{0, 1, 2, 3, 3, 2, 1, 0, 4, 0, 1, 2, 3, 4};
    plru_reads(accesses, expected);
    for (int k = 0; k < CHANNELS; k++) begin
      int set;
      set = unused_set(k);
      for (int i = 0; i < 5; i++) begin
        blocks[k][i] = new_block(k, set);
      end
    end
    foreach (accesses[i]) begin
      for (int k = 0; k < CHANNELS; k++)
        u_host.send_one(blocks[k][accesses[i]], 6'(i), 1'b0);
      drain();
    end
    wrong = 0;
    for (int k = 0; k < CHANNELS; k++) begin
      for (int i = 0; i < 5; i++) begin
        int reads;
        reads = table_reads.exists(blocks[k][i]) ? table_reads[blocks[k][i]] : 0;
        if (reads != expected[i]) begin
          wrong++;
          error($sformatf("bank %0d: block %0d of the set (%h) took %0d table reads, pseudo-LRU gives %0d",
                          k, i, blocks[k][i], reads, expected[i]));
        end
      end
    end
    $display("replacement order: %0d of %0d blocks in four banks differ from pseudo-LRU (table reads %0d %0d %0d %0d %0d)",
             wrong, 5 * CHANNELS, expected[0], expected[1], expected[2], expected[3], expected[4]);
  endtask

  // Fabric bus, then scan clock through the core clock root
  task automatic run_passthrough();
    logic [287:0] marker;
    int count;
    int seen;
    power_up();
    pass_check_on = 1'b1;
    cycles(500);

    // Run scan_clk in functional mode, which must reach no clock of the block
    $display("cycle %0d: scan_clk running with test_mode 0", cycle);
    scan_clock_on = 1'b1;
    check_core_period(500);
    csr_expect(CSR_ID, ID_VALUE);
    csr_expect(CSR_PLL_CTRL, 32'h3);
    csr_expect(CSR_CTRL, 32'h1);
    scan_clock_on = 1'b0;
    cycles(1000);
    pass_check_on = 1'b0;
    check_no_ecc_errors();
    error_counts_at_end = 1'b0;

    // Measure one marked transfer
    @(negedge core_clk_out);
    fab_in_valid <= 1'b0;
    cycles(4);
    marker = {9{32'hA5C3_0F96}};
    fab_in_valid <= 1'b1;
    fab_in_data <= marker;
    @(negedge core_clk_out);
    fab_in_valid <= 1'b0;
    fab_in_data <= '0;
    count = 0;
    seen = 0;
    while (!seen && count < 20) begin
      count++;
      if (fab_out_valid && fab_out_data == marker)
        seen = 1;
      else
        @(negedge core_clk_out);
    end
    $display("FIGURE passthrough_cycles %0d", count);
    if (count != PASS_CYCLES)
      error($sformatf("pass-through took %0d cycles", count));

    // Core clock root follows scan_clk in test mode
    test_mode = 1'b1;
    scan_clock_on = 1'b1;
    #100;
    count = 0;
    for (int i = 0; i < 20; i++) begin
      @(posedge scan_clk);
      #1;
      if (core_clk_out !== 1'b1)
        count++;
      @(negedge scan_clk);
      #1;
      if (core_clk_out !== 1'b0)
        count++;
    end
    $display("test mode: core_clk_out missed scan_clk in %0d of 40 half periods", count);
    if (count != 0)
      error("core_clk_out does not follow scan_clk in test mode");
    scan_clock_on = 1'b0;
    #20;
    test_mode = 1'b0;
    host_up = 1'b0;
  endtask

  // Common migration setup: channel 0 loaded, the rest fast
  task automatic migration_setup(int hot_threshold = 8, logic [31:0] ctrl = 32'h3);
    service(0, 40, 80);
    for (int c = 1; c < CHANNELS; c++)
      service(c, 6, 14);
    csr_write(CSR_HOT_THRESHOLD, hot_threshold);
    csr_write(CSR_EPOCH, 0);
    csr_write(CSR_LOAD_THRESHOLD, 32'h0000_6030);
    for (int c = 0; c < CHANNELS; c++)
      push_frames(c, 8);
    csr_write(CSR_CTRL, ctrl);
  endtask

  // Give a block a share of traffic and wait until the host port has taken enough headers to it
  task automatic heat(logic [27:0] block, int percent, int write_percent, int count);
    int index;
    int waited;
    index = u_host.hot.size();
    add_hot(block, percent, write_percent);
    waited = 0;
    while (hot_accepted(index) < count && waited < 30000) begin
      cycles(10);
      waited += 10;
    end
    if (hot_accepted(index) < count)
      error($sformatf("block %h took only %0d headers in %0d cycles", block, hot_accepted(index), waited));
    else
      $display("cycle %0d: block %h is hot after %0d headers", cycle, block, hot_accepted(index));
  endtask

  function automatic longint unsigned hot_accepted(int index);
    return index < u_host.accepted_hot.size() ? u_host.accepted_hot[index] : 0;
  endfunction

  // Stop the traffic share of one hot block
  task automatic cool(logic [27:0] block);
    for (int i = 0; i < u_host.hot.size(); i++)
      if (u_host.hot[i] == block)
        u_host.hot_percent[i] = 0;
  endtask

  // Wait until STATUS shows a channel loaded
  task automatic wait_loaded(int chan);
    logic [31:0] status;
    status = '0;
    for (int i = 0; i < 200 && !status[4 + chan]; i++) begin
      csr_read(CSR_STATUS, status);
      if (!status[4 + chan])
        cycles(50);
    end
    if (!status[4 + chan])
      error($sformatf("channel %0d never showed loaded in STATUS", chan));
    else
      $display("cycle %0d: STATUS shows channel %0d loaded, loaded channels %b", cycle, chan, status[7:4]);
  endtask

  // Wait until a copy of one block has started on a staging buffer
  task automatic wait_copy(logic [27:0] block, int limit, output int buffer);
    int waited;
    waited = 0;
    buffer = -1;
    while (buffer < 0 && waited < limit) begin
      for (int b = 0; b < 2; b++)
        if (mig[b].active && !mig[b].done && mig[b].block == block)
          buffer = b;
      if (buffer < 0) begin
        cycles(1);
        waited++;
      end
    end
  endtask

  // Background pool: blocks on channel 0 and elsewhere
  function automatic void mixed_pool(ref logic [27:0] pool[$], input int home0, int others);
    for (int i = 0; i < home0; i++)
      pool.push_back(new_block(0));
    for (int i = 0; i < others; i++)
      pool.push_back(new_block(1 + i % 3));
  endfunction

  // Wait for a number of completed migrations, replacing pool blocks to keep misses coming
  task automatic run_until_migrations(ref logic [27:0] pool[$], input int target, int limit, bit fresh_misses);
    int waited;
    waited = 0;
    while (migrations_done < target && waited < limit) begin
      cycles(100);
      waited += 100;
      if (fresh_misses) begin
        pool[$urandom_range(pool.size() - 1)] = new_block($urandom_range(3));
        u_host.pool = pool;
      end
    end
    $display("cycle %0d: %0d migrations completed, %0d cancelled", cycle, migrations_done, migrations_cancelled);
  endtask

  // Migrations under load
  task automatic run_migration();
    logic [27:0] pool[$];
    logic [27:0] hot20;
    logic [27:0] hot15;
    logic [27:0] hot5;
    logic [27:0] hot10;
    logic [27:0] moved;
    logic [1:0] chan;
    logic [27:0] frame;
    bit remapped;
    int moved_count;
    int moved_count_start;
    int outcome_done;
    int outcome_cancel;
    longint unsigned start_count;
    longint unsigned start_cycle;
    watchdog_us = 300.0;
    service_all(6, 14);
    power_up();
    migration_setup(8, 32'h1);
    u_host.line_span = 8;
    mixed_pool(pool, 48, 48);
    hot20 = new_block(0);
    hot15 = new_block(0);
    hot5 = new_block(0);
    hot10 = new_block(0);
    traffic(pool, 1, 1);

    // Heat two read-only blocks of bank 0 well past the threshold before migration is enabled,
    // so that the second buffer takes the second block while the first is still being copied
    heat(hot20, 20, 0, 40);
    heat(hot15, 15, 0, 24);
    add_hot(hot10, 10, 50);
    add_hot(hot5, 5, 50);
    wait_loaded(0);

    // Phase 1: channel 0 loaded, four hot blocks in bank 0
    csr_write(CSR_CTRL, 32'h3);
    start_count = u_host.accepted;
    start_cycle = cycle;
    run_until_migrations(pool, 3, 40000, 1);
    $display("request rate during phase 1: %0.3f a cycle", real'(u_host.accepted - start_count) / real'(cycle - start_cycle));
    if (migrations_done == 0)
      error("no migration completed with channel 0 loaded");
    if (overlap_same_bank == 0)
      error("no two migrations from one bank overlapped");
    $display("copy read phase up to %0d cycles, write phase up to %0d cycles, host headers on the source port during a read phase up to %0d",
             copy_read_cycles_max, copy_write_cycles_max, host_on_source_max);
    if (copy_read_cycles_max > 2000 || copy_write_cycles_max > 2000)
      error("a copy phase took more than 2000 cycles");
    if (host_on_source_max > 32)
      error("host headers took the source port during a copy read phase");

    // Review case 5: a block with 10% of traffic, half writes
    outcome_done = 0;
    outcome_cancel = 0;
    foreach (completed_blocks[i])
      if (completed_blocks[i] == hot10)
        outcome_done++;
    foreach (cancelled_blocks[i])
      if (cancelled_blocks[i] == hot10)
        outcome_cancel++;
    $display("NOTE review case 5: block %h at 10%% of traffic with half writes migrated %0d times and was cancelled %0d times",
             hot10, outcome_done, outcome_cancel);

    // Phase 2: load the new channel of a moved block
    moved = completed_blocks[0];
    location(moved, chan, frame, remapped);
    $display("cycle %0d: loading channel %0d, now home of moved block %h", cycle, chan, moved);
    clear_hot();
    service(0, 6, 14);
    service(chan, 40, 80);
    add_hot(moved, 40, 0);
    moved_count_start = 0;
    foreach (completed_blocks[i])
      if (completed_blocks[i] == moved)
        moved_count_start++;
    moved_count = 0;
    for (int waited = 0; waited < 30000 && moved_count == 0; waited += 100) begin
      cycles(100);
      moved_count = -moved_count_start;
      foreach (completed_blocks[i])
        if (completed_blocks[i] == moved)
          moved_count++;
    end
    if (moved_count == 0)
      error($sformatf("block %h was not moved again off its loaded new channel", moved));
    else
      $display("cycle %0d: block %h moved again off channel %0d", cycle, moved, chan);
    settle_migrations();
    drain();

    // Read back every moved block
    for (int i = 0; i < completed_blocks.size(); i++)
      read_block(completed_blocks[i]);
    drain();
    check_migration_counts();
    check_free_counts();

    // Phase 3: hot order in every bank, each from a core reset, with the write data port stalling
    write_ready_percent = 60;
    hot_order_phase(2, 2);
    hot_order_phase(0, 6);
    hot_order_phase(1, 2);
    hot_order_phase(3, 2);
    write_ready_percent = 100;

    // Phase 4: a block read only as the last of seven headers that reach its bank in four cycles
    queue_position_phase(0);

    // Phase 5: a loaded channel without hot blocks, while block 0 is hot on another channel
    no_candidate_phase();

    // Phase 6: host headers at the FIFO heads of a copy's source port
    head_wait_phase();
  endtask

  // A loaded channel on which no block is hot starts no migration. Block 0, the lowest block
  // number, is made hot on its home channel 0 first. Light traffic over cached blocks of bank 1
  // then loads channel 1 alone, and no copy may start while migration is enabled.
  task automatic no_candidate_phase();
    localparam int THRESHOLD = 32;
    logic [27:0] pool[$];
    logic [27:0] zero_block;
    int started_before;
    $display("cycle %0d: loaded channel 1 without hot blocks", cycle);
    clear_hot();
    restart_core();
    csr_write(CSR_HOT_THRESHOLD, THRESHOLD);
    csr_write(CSR_EPOCH, 0);
    csr_write(CSR_LOAD_THRESHOLD, 32'h0000_6030);
    service_all(6, 14, 0);
    for (int c = 0; c < CHANNELS; c++)
      push_frames(c, 2);

    // Block 0 hot in bank 0. A run that happened to use block 0 and moved it skips the phase.
    zero_block = '0;
    if (remapped_block.exists(zero_block) && remapped_block[zero_block]) begin
      note("block 0 was moved earlier in the run, so the phase without hot blocks is skipped");
      return;
    end
    used_blocks[zero_block] = zero_block;
    for (int r = 0; r < THRESHOLD + 8; r++) begin
      u_host.send_one(zero_block, 6'(r), 1'b0);
      drain();
    end

    // Cold blocks of bank 1, fetched while the channel is fast, then read lightly on a slow channel
    for (int i = 0; i < 256; i++)
      pool.push_back(new_block(1));
    warm(pool);
    service(1, 40, 80, 0);
    traffic(pool, 1, 1, 10);
    wait_loaded(1);
    started_before = started_blocks.size();
    csr_write(CSR_CTRL, 32'h3);
    cycles(3000);
    csr_write(CSR_CTRL, 32'h1);
    $display("cycle %0d: %0d migrations started with channel 1 loaded and no block hot on it", cycle,
             started_blocks.size() - started_before);
    for (int i = started_before; i < started_blocks.size(); i++)
      error($sformatf("migration of block %h started although no block on loaded channel 1 was hot", started_blocks[i]));
    settle_migrations(32'h1);
    drain();
    check_migration_counts();
  endtask

  // Send one header at a time to a bank, each after the last has left, so that each finds the bank
  // empty
  bit pacing = 1'b0;
  task automatic pace_bank(int bank, logic [27:0] blocks[$]);
    int next;
    next = 0;
    while (pacing) begin
      u_host.send_one(blocks[next], 6'($urandom_range(63)), 1'($urandom_range(1)));
      while (bank_outstanding[bank] > 0)
        cycles(1);
      cycles($urandom_range(3));
      next = (next + 1) % blocks.size();
    end
  endtask

  // Bank 0 loads channel 0 and migrates its two hottest blocks from it. Banks 1 to 3 send paced
  // headers to blocks that firmware moved to channel 0, so that each is a hit at the head of an
  // otherwise empty FIFO while copy reads and the headers of bank 0 compete for port 0.
  task automatic head_wait_phase();
    localparam int THRESHOLD = 16;
    localparam int PACED_BLOCKS = 16;
    localparam int MIN_JUDGED = 16;
    logic [27:0] pool[$];
    logic [27:0] hot_blocks[$];
    logic [27:0] fetch[$];
    logic [27:0] paced[CHANNELS][$];
    int judged_before;
    int judged_copy_before;
    int wait_max_before;
    int phases_before;
    int started_before;
    int done_before;
    int waited;
    $display("cycle %0d: host headers at the FIFO heads of copy source port 0", cycle);
    clear_hot();
    restart_core();
    csr_write(CSR_HOT_THRESHOLD, THRESHOLD);
    csr_write(CSR_EPOCH, 0);
    csr_write(CSR_LOAD_THRESHOLD, 32'h0000_6030);
    service_all(6, 14, 0);
    for (int c = 1; c < CHANNELS; c++)
      push_frames(c, 2);

    // Pick hot blocks and a background pool in bank 0
    for (int i = 0; i < 2; i++)
      hot_blocks.push_back(lone_block(0, hot_blocks));
    for (int i = 0; i < 96; i++)
      pool.push_back(lone_block(0, hot_blocks));

    // Move paced blocks of banks 1 to 3 to channel 0, one set each. The remap runs over a queue,
    // since a loop with constant bounds is unrolled by the simulator, which would copy the remap
    // into every pass and triple the build time.
    for (int k = 1; k < CHANNELS; k++) begin
      for (int i = 0; i < PACED_BLOCKS; i++) begin
        paced[k].push_back(new_block(k, i * 16 + k));
        fetch.push_back(paced[k][i]);
      end
    end
    foreach (fetch[i])
      firmware_remap(fetch[i], 2'd0, far_frame(0));

    // Fetch every entry, then heat
    foreach (pool[i])
      fetch.push_back(pool[i]);
    foreach (hot_blocks[i])
      fetch.push_back(hot_blocks[i]);
    warm(fetch);
    for (int round = 0; round < 40; round++)
      for (int i = 0; i < 2; i++)
        if (round < 40 - 10 * i)
          u_host.send_one(hot_blocks[i], 6'(round), 1'b0);
    drain();
    $display("cycle %0d: bank 0 hot blocks %h (41 reads) and %h (31 reads), %0d paced blocks in each other bank", cycle,
             hot_blocks[0], hot_blocks[1], PACED_BLOCKS);

    // Load channel 0 from the pool and enable migration
    service(0, 40, 80);
    traffic(pool, 1, 0, 10);
    wait_loaded(0);
    judged_before = head_judged;
    judged_copy_before = head_judged_copy;
    wait_max_before = head_wait_max;
    head_wait_max = 0;
    phases_before = phases_judged;
    started_before = started_blocks.size();
    done_before = migrations_done;
    csr_write(CSR_CTRL, 32'h3);
    waited = 0;
    while (started_blocks.size() == started_before && waited < 10000) begin
      cycles(1);
      waited++;
    end

    // Pace every bank from the first copy read on. Pool traffic would keep the queue of bank 0 full
    // and the host ports mostly not ready, so bank 0 drains and then sends paced headers too.
    u_host.read_on = 1'b0;
    paced[0] = pool;
    pacing = 1'b1;
    for (int k = 0; k < CHANNELS; k++) begin
      automatic int bank = k;
      fork
        pace_bank(bank, paced[bank]);
      join_none
    end

    // Wait for two migrations from channel 0
    waited = 0;
    while (migrations_done < done_before + 2 && waited < 20000) begin
      cycles(10);
      waited += 10;
    end
    pacing = 1'b0;
    csr_write(CSR_CTRL, 32'h1);
    settle_migrations(32'h1);
    drain();

    $display("cycle %0d: %0d lone hits judged at their FIFO head, %0d during a copy read phase, up to %0d headers sent on their port (limit %0d)",
             cycle, head_judged - judged_before, head_judged_copy - judged_copy_before, head_wait_max, HEAD_WAIT_LIMIT);
    if (wait_max_before > head_wait_max)
      head_wait_max = wait_max_before;
    if (migrations_done < done_before + 2)
      error($sformatf("%0d migrations from channel 0 completed, expected two", migrations_done - done_before));
    if (phases_judged < phases_before + 2)
      error($sformatf("%0d complete copy read phases, expected two", phases_judged - phases_before));
    if (head_judged_copy - judged_copy_before < MIN_JUDGED)
      error($sformatf("%0d lone hits waited at a FIFO head during a copy read phase, at least %0d needed",
                      head_judged_copy - judged_copy_before, MIN_JUDGED));
    check_free_counts();
    check_migration_counts();
  endtask

  // Every counted hit reports to the hot list, wherever its header waits in the bank queue. The
  // block is read in bursts to an empty bank: three cycles of a read and a write of other cached
  // blocks, then the block's read alone in the fourth cycle, so that it is counted. It reaches the
  // threshold in the fifteenth burst, and once the channel is loaded it must be the bank's first
  // migration. Every other block is read a few times at most and stays cold.
  task automatic queue_position_phase(int bank);
    localparam int THRESHOLD = 16;
    localparam int BURSTS = 20;
    logic [27:0] pool[$];
    logic [27:0] others[$];
    logic [27:0] block;
    int started_before;
    int waited;
    int late;
    $display("cycle %0d: queue positions in bank %0d", cycle, bank);
    clear_hot();
    restart_core();
    csr_write(CSR_HOT_THRESHOLD, THRESHOLD);
    csr_write(CSR_EPOCH, 0);
    csr_write(CSR_LOAD_THRESHOLD, 32'h0000_6030);
    for (int c = 0; c < CHANNELS; c++)
      service(c, c == bank ? 40 : 6, c == bank ? 80 : 14, c == bank ? 10 : 0);
    for (int c = 0; c < CHANNELS; c++)
      if (c != bank)
        push_frames(c, 2);

    // Fetch every entry first. No other block shares the set of the block, which stays cached.
    block = new_block(bank);
    while (others.size() < 6 * BURSTS) begin
      logic [27:0] other;
      other = new_block(bank);
      if (other[7:0] != block[7:0])
        others.push_back(other);
    end
    warm(others);
    u_host.send_one(block, 6'd0, 1'b0);
    drain();

    // Bursts to the empty bank, each taken in four cycles in a row
    late = 0;
    for (int burst = 0; burst < BURSTS; burst++) begin
      burst_cycle_t step;
      u_host.burst_taken.delete();
      for (int i = 0; i < 3; i++) begin
        step.rd_on = 1'b1;
        step.rd_line = {others[6 * burst + 2 * i], 6'(i)};
        step.wr_on = 1'b1;
        step.wr_line = {others[6 * burst + 2 * i + 1], 6'(i)};
        u_host.burst.push_back(step);
      end
      step.rd_on = 1'b1;
      step.rd_line = {block, 6'(burst + 1)};
      step.wr_on = 1'b0;
      u_host.burst.push_back(step);
      while (u_host.burst.size() > 0 || u_host.burst_taken.size() < 7)
        cycles(1);
      if (u_host.burst_taken[6] - u_host.burst_taken[0] != 3)
        late++;
      drain();
    end
    $display("cycle %0d: bank %0d: block %h read in %0d bursts, %0d bursts not taken in four cycles", cycle, bank, block,
             BURSTS, late);
    if (late != 0)
      error($sformatf("bank %0d: %0d bursts to an empty bank were not taken in four cycles", bank, late));

    // Load the channel with light traffic over many cached blocks, each read a few times
    for (int i = 0; i < 256; i++)
      pool.push_back(new_block(bank));
    warm(pool);
    for (int i = 0; i < 24; i++)
      pool.push_back(new_block((bank + 1 + i % 3) % CHANNELS));
    traffic(pool, 1, 1, 10);
    wait_loaded(bank);
    started_before = started_blocks.size();
    csr_write(CSR_CTRL, 32'h3);
    waited = 0;
    while (started_blocks.size() == started_before && waited < 10000) begin
      cycles(10);
      waited += 10;
    end
    csr_write(CSR_CTRL, 32'h1);
    if (started_blocks.size() == started_before)
      error($sformatf("bank %0d: block %h, counted %0d times at threshold %0d, was never offered", bank, block, BURSTS + 1,
                      THRESHOLD));
    else begin
      $display("cycle %0d: bank %0d migrated %h first", cycle, bank, started_blocks[started_before]);
      if (started_blocks[started_before] != block)
        error($sformatf("bank %0d: first migration took %h, the only block at the threshold is %h", bank,
                        started_blocks[started_before], block));
    end
    settle_migrations(32'h1);
    drain();
    read_block(block);
    drain();
    check_free_counts();
    check_migration_counts();
  endtask

  // Core reset between phases, then firmware start
  task automatic restart_core();
    drain();
    #0.3;
    host_up = 1'b0;
    rst_n = 1'b0;
    #30;
    rst_n = 1'b1;
    csr.reset_core();
    firmware_check_reset();
    firmware_start(32'h1);
  endtask

  // Lukewarm blocks enter the bank's hot list first, then the hottest and the second hottest.
  // Sixteen blocks that share their row 0 sketch counter with the hottest or their row 1 counter
  // with the second hottest take one read less than the threshold and must stay put.
  task automatic hot_order_phase(int bank, int lukewarm);
    localparam int THRESHOLD = 8;
    logic [27:0] pool[$];
    logic [27:0] phase_blocks[$];
    logic [27:0] hottest;
    logic [27:0] second;
    logic [27:0] row0_blocks[$];
    logic [27:0] row1_blocks[$];
    logic [27:0] bystander;
    logic [27:0] cold_blocks[$];
    int started_before;
    int done_before;
    int overlaps_before;
    int waited;
    $display("cycle %0d: hot order in bank %0d with %0d lukewarm blocks", cycle, bank, lukewarm);
    clear_hot();
    restart_core();
    csr_write(CSR_HOT_THRESHOLD, THRESHOLD);
    csr_write(CSR_EPOCH, 0);
    csr_write(CSR_LOAD_THRESHOLD, 32'h0000_6030);
    // Serve the other channels without outliers. A long outlier on one of them holds all its
    // credits, and a channel loaded at the wrong moment would take the first migration.
    for (int c = 0; c < CHANNELS; c++)
      service(c, c == bank ? 40 : 6, c == bank ? 80 : 14, c == bank ? 10 : 0);

    // Frames for the targets. Bank 2 gets odd channels only, so that its update names channel 1 or 3.
    for (int c = 0; c < CHANNELS; c++)
      if (c != bank && !(bank == 2 && c % 2 == 0))
        push_frames(c, 2);

    // Light traffic on the other banks
    for (int i = 0; i < 24; i++)
      pool.push_back(new_block((bank + 1 + i % 3) % CHANNELS));

    // Blocks of this bank with their own sketch counters
    for (int i = 0; i < lukewarm + 2; i++)
      phase_blocks.push_back(lone_block(bank, phase_blocks, 1'b1));
    hottest = phase_blocks[lukewarm];
    second = phase_blocks[lukewarm + 1];
    if (bank == 1)
      firmware_remap(second, 2'(bank), next_free_frame(bank));

    // Blocks below the threshold that share one counter with the hottest or the second hottest
    // block, with their own counter in the other row in each of the eight lanes of a word. Their
    // estimate is then their own count, and a counter lane that reads high in either row lifts one
    // of them over the threshold.
    for (int lane = 0; lane < 8; lane++) begin
      row0_blocks.push_back(sharing_block(hottest, 0, lane, phase_blocks, 1'b1));
      phase_blocks.push_back(row0_blocks[lane]);
    end
    for (int lane = 0; lane < 8; lane++) begin
      row1_blocks.push_back(sharing_block(second, 1, lane, phase_blocks, 1'b1));
      phase_blocks.push_back(row1_blocks[lane]);
    end

    // Cold blocks with counters of their own, read twice more behind a stalled channel below
    for (int i = 0; i < 32; i++) begin
      cold_blocks.push_back(lone_block(bank, phase_blocks, 1'b1));
      phase_blocks.push_back(cold_blocks[i]);
    end

    // Fetch every entry first, because reads that find the miss still open merge into it and
    // never report a hit to the hot list
    foreach (phase_blocks[i])
      u_host.send_one(phase_blocks[i], 6'd0, 1'b0);
    drain();
    traffic(pool, 1, 1, 40);

    // Heat in rounds of one read a block, so that reads of one counter lie apart and the sketch
    // reads its rows instead of forwarding the word just written. The read that reaches the
    // threshold goes alone, block by block, because hits may leave out of order and the hot list
    // takes entries in the order of their hits. The hottest then takes entry 6 of bank 0.
    begin
      int reads[$];
      for (int i = 0; i < lukewarm; i++)
        reads.push_back(THRESHOLD + 1);
      reads.push_back(39);
      reads.push_back(THRESHOLD + 4);
      for (int i = 0; i < 16; i++)
        reads.push_back(THRESHOLD - 2);
      for (int round = 0; round < 39; round++) begin
        if (round == THRESHOLD - 2) begin
          drain();
          foreach (reads[i]) begin
            if (round < reads[i]) begin
              u_host.send_one(phase_blocks[i], 6'(round + 1), 1'b0);
              while (outstanding_count() > 0)
                cycles(1);
            end
          end
          traffic(pool, 1, 1, 40);
        end else begin
          foreach (reads[i])
            if (round < reads[i])
              u_host.send_one(phase_blocks[i], 6'(round + 1), 1'b0);
        end
      end
    end
    $display("cycle %0d: bank %0d hottest %h (40 reads), second %h (%0d), 16 sharing blocks (%0d reads each)",
             cycle, bank, hottest, second, THRESHOLD + 5, THRESHOLD - 1);
    for (int lane = 0; lane < 8; lane++)
      $display("cycle %0d: bank %0d lane %0d: %h shares row 0 with the hottest, %h shares row 1 with the second", cycle, bank,
               lane, row0_blocks[lane], row1_blocks[lane]);
    for (int i = 0; i < lukewarm; i++)
      $display("cycle %0d: bank %0d lukewarm block %h (%0d reads)", cycle, bank, phase_blocks[i], THRESHOLD + 2);

    // Park two reads of each cold block behind the stalled channel. Once the crossbar credits run
    // out, the queue slots hold counted headers that replay until they leave, so each hit reports
    // the estimate stored at its first pass, which stays below the threshold.
    drain();
    for (int round = 0; round < 2; round++) begin
      stall(bank, 1'b1);
      fork
        foreach (cold_blocks[i])
          u_host.send_one(cold_blocks[i], 6'(round + 1), 1'b0);
        begin
          cycles(400);
          stall(bank, 1'b0);
        end
      join
      $display("cycle %0d: bank %0d: %0d cold reads parked behind the stalled channel", cycle, bank, cold_blocks.size());
    end
    traffic(pool, 1, 1, 40);
    wait_loaded(bank);

    // Hold the table line of a block in the next bank, so that its slot waits while copy data pass
    // the return port. Copies of these high blocks carry data that read as remapped entries.
    bystander = new_block((bank + 1) % CHANNELS);
    held_lines[table_line(table_base, bystander)] = 1;
    u_host.send_one(bystander, 6'd0, 1'b0);
    waited = 0;
    while (!table_reads.exists(bystander) && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (!table_reads.exists(bystander))
      error($sformatf("bank %0d: no table read for block %h", bank, bystander));

    // Keep the channel loaded with reads of the hottest only, and let two migrations start
    add_hot(hottest, 10, 0);
    started_before = started_blocks.size();
    done_before = migrations_done;
    overlaps_before = overlap_same_bank;
    begin
      logic [31:0] load;
      csr_read(CSR_LOAD, load);
      $display("cycle %0d: bank %0d: migration enabled with LOAD %h", cycle, bank, load);
    end
    csr_write(CSR_CTRL, 32'h3);

    // Let the held line go once half the first copy has returned
    fork
      begin
        int held_for;
        held_for = 0;
        while (held_for < 3000 && !(mig[0].active && mig[0].return_beats >= 2 * LINES)) begin
          cycles(1);
          held_for++;
        end
        held_lines.delete(table_line(table_base, bystander));
      end
    join_none
    // Write 20 lines of the block being copied, which start its hold and wait in the hold buffer
    waited = 0;
    while (started_blocks.size() < started_before + 2 && waited < 20000) begin
      if (started_blocks.size() == started_before + 1 && u_host.hot.size() != 0) begin
        clear_hot();
        for (int l = 0; l < 20; l++)
          u_host.send_one(hottest, 6'(l), 1'b1);
        $display("cycle %0d: bank %0d: 20 writes to %h during its copy", cycle, bank, hottest);
      end
      cycles(10);
      waited += 10;
    end
    csr_write(CSR_CTRL, 32'h1);
    clear_hot();
    settle_migrations(32'h1);

    // The hottest first, then the second hottest, and neither block below the threshold
    if (started_blocks.size() < started_before + 2)
      error($sformatf("bank %0d: %0d migrations started, expected two", bank, started_blocks.size() - started_before));
    else begin
      $display("cycle %0d: bank %0d migrated %h first and %h second", cycle, bank, started_blocks[started_before],
               started_blocks[started_before + 1]);
      if (started_blocks[started_before] != hottest)
        error($sformatf("bank %0d: first migration took %h, the hottest block is %h", bank, started_blocks[started_before], hottest));
      if (started_blocks[started_before + 1] != second)
        error($sformatf("bank %0d: second migration took %h, the second hottest block is %h", bank,
                        started_blocks[started_before + 1], second));
    end
    for (int lane = 0; lane < 8; lane++)
      for (int i = started_before; i < started_blocks.size(); i++) begin
        if (started_blocks[i] == row0_blocks[lane])
          error($sformatf("bank %0d: block %h migrated with %0d headers, below the threshold of %0d, sharing row 0 with the hottest and with its row 1 counter in lane %0d",
                          bank, started_blocks[i], THRESHOLD - 1, THRESHOLD, lane));
        if (started_blocks[i] == row1_blocks[lane])
          error($sformatf("bank %0d: block %h migrated with %0d headers, below the threshold of %0d, sharing row 1 with the second and with its row 0 counter in lane %0d",
                          bank, started_blocks[i], THRESHOLD - 1, THRESHOLD, lane));
      end
    foreach (cold_blocks[c])
      for (int i = started_before; i < started_blocks.size(); i++)
        if (started_blocks[i] == cold_blocks[c])
          error($sformatf("bank %0d: cold block %h migrated with 3 headers, below the threshold of %0d", bank, cold_blocks[c],
                          THRESHOLD));
    if (migrations_done < done_before + 2)
      error($sformatf("bank %0d: %0d migrations completed, expected two", bank, migrations_done - done_before));

    // The second copy starts while the first is still in progress, one on each watch slot
    if (overlap_same_bank == overlaps_before)
      error($sformatf("bank %0d: the two migrations did not overlap", bank));

    // Load the channel again with the lukewarm blocks while the moved hottest block stays the
    // hottest entry. The copy checks then judge the next migration's source.
    for (int i = 0; i < lukewarm; i++)
      add_hot(phase_blocks[i], 30 / lukewarm, 0);
    add_hot(hottest, 10, 0);
    started_before = started_blocks.size();
    csr_write(CSR_CTRL, 32'h3);
    waited = 0;
    while (started_blocks.size() == started_before && waited < 10000) begin
      cycles(10);
      waited += 10;
    end
    begin
      logic [31:0] load;
      csr_read(CSR_LOAD, load);
      $display("cycle %0d: bank %0d then migrated %0d blocks, LOAD %h", cycle, bank, started_blocks.size() - started_before, load);
    end
    csr_write(CSR_CTRL, 32'h1);
    clear_hot();
    settle_migrations(32'h1);

    // Read the moved blocks back and count the frames
    drain();
    for (int l = 0; l < 4; l++) begin
      u_host.send_one(hottest, 6'(l * 16), 1'b0);
      u_host.send_one(second, 6'(l * 16), 1'b0);
    end
    drain();
    check_free_counts();
    check_migration_counts();
  endtask

  // Evict a block with four new blocks of its bank and set, then read it until a table read shows
  // the miss. Its table line is held back from the return port until the bench lets it go. The
  // four blocks of the last round are returned.
  task automatic open_held_miss(logic [27:0] block, output logic [27:0] evictors[$]);
    int reads_before;
    int waited;
    held_lines[table_line(table_base, block)] = 1;
    for (int attempt = 0; attempt < 4; attempt++) begin
      logic [27:0] conflicts[$];
      for (int i = 0; i < 4; i++) begin
        conflicts.push_back(new_block(home_channel(block), block[7:0]));
        u_host.send_one(conflicts[i], 6'd0, 1'b0);
      end
      waited = 0;
      while (waited < 3000 && !(fetched.exists(conflicts[0]) && fetched.exists(conflicts[1]) &&
                                fetched.exists(conflicts[2]) && fetched.exists(conflicts[3]))) begin
        cycles(1);
        waited++;
      end
      cycles(100);
      reads_before = table_reads.exists(block) ? table_reads[block] : 0;
      u_host.send_one(block, 6'd0, 1'b0);
      waited = 0;
      while (waited < 400 && (table_reads.exists(block) ? table_reads[block] : 0) == reads_before) begin
        cycles(1);
        waited++;
      end
      if (table_reads[block] != reads_before) begin
        $display("cycle %0d: block %h evicted, its miss is open (attempt %0d)", cycle, block, attempt);
        evictors = conflicts;
        return;
      end
    end
    error($sformatf("block %h stayed cached after four rounds of evictions", block));
  endtask

  // Table reads of a bank in service or waiting for the return port, held lines aside
  function automatic bit bank_fills_pending(int bank);
    foreach (returns[i])
      if (!returns[i].tag[15] && returns[i].tag[4:3] == 2'(bank) && !held_lines.exists(returns[i].line))
        return 1;
    foreach (u_ddr0.slots[i])
      if (table_read_of(u_ddr0.slots[i].hdr, bank))
        return 1;
    foreach (u_ddr1.slots[i])
      if (table_read_of(u_ddr1.slots[i].hdr, bank))
        return 1;
    foreach (u_ddr2.slots[i])
      if (table_read_of(u_ddr2.slots[i].hdr, bank))
        return 1;
    foreach (u_ddr3.slots[i])
      if (table_read_of(u_ddr3.slots[i].hdr, bank))
        return 1;
    return 0;
  endfunction

  function automatic bit table_read_of(logic [79:0] hdr, int bank);
    logic [15:0] tag;
    tag = hdr_tag(hdr);
    return hdr_opcode(hdr) == OP_INT_READ && !tag[15] && tag[4:3] == 2'(bank);
  endfunction

  // The double error armed during the copy goes to the next install from a table fill, not to the
  // update or anything else that writes the set. The updated block must still hit, and a new block
  // of bank 0, read twice, must cost a second table read for its damaged entry.
  task automatic check_injection_after_update(logic [27:0] block);
    logic [27:0] fresh;
    int block_reads;
    logic [31:0] detected;
    block_reads = table_reads[block];
    fresh = new_block(0, unused_set(0));
    csr_read(CSR_ECC_DETECTED, detected);
    u_host.send_one(block, 6'd7, 1'b0);
    u_host.send_one(fresh, 6'd0, 1'b0);
    for (int waited = 0; waited < 2000 && !fill_return_cycle.exists(fresh); waited++)
      cycles(1);
    cycles(50);
    u_host.send_one(fresh, 6'd1, 1'b0);
    for (int waited = 0; waited < 2000 && table_reads[fresh] < 2; waited++)
      cycles(1);
    cycles(100);
    csr_expect(CSR_ECC_INJECT, 32'h0000_0000, 32'h8000_0000);
    $display("cycle %0d: after the update of block %h it took %0d more table reads and new block %h took %0d", cycle, block,
             table_reads[block] - block_reads, fresh, table_reads.exists(fresh) ? table_reads[fresh] : 0);
    if (table_reads[block] != block_reads)
      error($sformatf("updated block %h missed after a double error was armed for the next table fill", block));
    if (!table_reads.exists(fresh) || table_reads[fresh] != 2)
      error($sformatf("block %h, the first table fill after the arm, took %0d table reads, expected 2 for its double error",
                      fresh, table_reads.exists(fresh) ? table_reads[fresh] : 0));
    csr_expect(CSR_ECC_DETECTED, detected + 1);
    error_counts_at_end = 1'b0;
  endtask

  // The update of a block that was not cached takes one way of its set, and its stale miss installs
  // nothing, so exactly one of the four blocks that evicted it has left the set. Each is read once
  // with its table line still held back, so that a miss shows as a table read and fills nothing.
  // The caller lets the lines go.
  task automatic check_set_after_update(logic [27:0] block, logic [27:0] evictors[$], int reads_before[$]);
    int missing;
    cycles(100);
    foreach (evictors[i])
      u_host.send_one(evictors[i], 6'd5, 1'b0);

    // Wait out a copy of the bank that was armed before migration stopped, because table reads
    // wait while its read phase runs
    for (int waited = 0; waited < 20000 && migration_busy(); waited++)
      cycles(1);
    cycles(400);
    missing = 0;
    foreach (evictors[i])
      if (table_reads[evictors[i]] != reads_before[i])
        missing++;
    $display("cycle %0d: %0d of the four blocks in the set of block %h missed after its update", cycle, missing, block);
    if (missing != 1)
      error($sformatf("%0d of the four blocks in the set of updated block %h missed after its update, expected one", missing,
                      block));
  endtask

  // Misses, merges and fills around a migration
  task automatic run_miss();
    logic [27:0] pool[$];
    logic [27:0] remapped_blocks[$];
    logic [27:0] burst[$];
    logic [27:0] hot_a;
    logic [27:0] hot_b;
    int merged;
    watchdog_us = 300.0;
    service_all(10, 40);
    power_up();

    // Blocks that firmware moved before enabling
    for (int i = 0; i < 8; i++) begin
      logic [27:0] block;
      int chan;
      block = new_block(i % 4);
      chan = (i + 1) % 4;
      firmware_remap(block, 2'(chan), next_free_frame(chan));
      remapped_blocks.push_back(block);
    end

    // Cold traffic with pre-moved blocks in the pool
    for (int i = 0; i < 64; i++)
      pool.push_back(new_block($urandom_range(3)));
    foreach (remapped_blocks[i])
      pool.push_back(remapped_blocks[i]);
    u_host.line_span = 4;
    traffic(pool, 1, 1);
    for (int i = 0; i < 30; i++) begin
      cycles(100);
      pool[$urandom_range(pool.size() - 1)] = new_block($urandom_range(3));
      u_host.pool = pool;
    end
    drain();

    // Bursts to cold blocks merge into one table read
    for (int i = 0; i < 8; i++) begin
      logic [27:0] block;
      block = new_block(i % 4);
      burst.push_back(block);
      fork
        for (int r = 0; r < 3; r++)
          u_host.send_one(block, 6'(r), 1'b0);
        for (int w = 0; w < 2; w++)
          u_host.send_one(block, 6'(w), 1'b1);
      join
    end
    drain();
    merged = 0;
    foreach (burst[i])
      if (table_reads.exists(burst[i]) && table_reads[burst[i]] == 1)
        merged++;
    $display("bursts to cold blocks: %0d of %0d used one table read", merged, burst.size());
    if (merged != burst.size())
      error("a burst to one cold block sent more than one table read");

    // Streams of headers to a cold block of an unused set, one every zero to three cycles across its
    // fill, so that lookups read the ways in every cycle around the install. A lookup that read
    // them before the install is replayed, so each block still costs one table read.
    burst.delete();
    for (int i = 0; i < 32; i++) begin
      logic [27:0] block;
      block = new_block(i % CHANNELS, unused_set(i % CHANNELS));
      burst.push_back(block);
      fork
        for (int r = 0; r < 24; r++) begin
          u_host.send_one(block, 6'(r), 1'b0);
          cycles($urandom_range(3));
        end
        for (int w = 0; w < 8; w++) begin
          cycles($urandom_range(9));
          u_host.send_one(block, 6'(w), 1'b1);
        end
      join
    end
    drain();
    merged = 0;
    foreach (burst[i])
      if (table_reads.exists(burst[i]) && table_reads[burst[i]] == 1)
        merged++;
    $display("streams to cold blocks: %0d of %0d used one table read", merged, burst.size());
    if (merged != burst.size())
      error("a stream of headers to one cold block sent more than one table read");

    // A second read of a cold block at each offset from the moment its held table line is let
    // go, so that reads issue in every cycle around the install of its fill
    burst.delete();
    for (int offset = 0; offset < 24; offset++) begin
      logic [27:0] block;
      logic [33:0] line;
      bit queued;
      block = new_block(offset % CHANNELS, unused_set(offset % CHANNELS));
      burst.push_back(block);
      line = table_line(table_base, block);
      held_lines[line] = 1;
      u_host.send_one(block, 6'd0, 1'b0);
      queued = 0;
      for (int waited = 0; waited < 2000 && !queued; waited++) begin
        cycles(1);
        foreach (returns[i])
          if (returns[i].line == line)
            queued = 1;
      end
      cycles(4);
      held_lines.delete(line);
      cycles(offset);
      u_host.send_one(block, 6'd1, 1'b0);
      drain();
    end
    merged = 0;
    foreach (burst[i])
      if (table_reads.exists(burst[i]) && table_reads[burst[i]] == 1)
        merged++;
    $display("second reads around the fill: %0d of %0d blocks used one table read", merged, burst.size());
    if (merged != burst.size())
      error("a read issued around the fill of its block sent a second table read");

    // Walk a held miss down the miss entries of every bank. Six held reads take entries 0 to 5,
    // and each new held miss takes the lowest free entry, with a write that must join it. The
    // waiting headers keep their queue slots, so at most eight wait at once. With one entry left
    // held, reads of cached blocks must pass it, since a lookup stalls only when no entry or
    // place is free.
    for (int bank = 0; bank < CHANNELS; bank++) begin
      logic [27:0] cached[$];
      logic [27:0] singles[$];
      logic [27:0] pair;
      int waited;
      for (int i = 0; i < 4; i++)
        cached.push_back(new_block(bank));
      warm(cached);
      for (int i = 0; i < 6; i++) begin
        singles.push_back(new_block(bank));
        held_lines[table_line(table_base, singles[i])] = 1;
        u_host.send_one(singles[i], 6'd2, 1'b0);
      end
      for (int e = 6; e >= 0; e--) begin
        pair = new_block(bank);
        held_lines[table_line(table_base, pair)] = 1;
        u_host.send_one(pair, 6'd3, 1'b0);
        u_host.send_one(pair, 6'd3, 1'b1);
        if (e == 0) begin
          foreach (cached[i])
            for (int r = 0; r < 2; r++)
              u_host.send_one(cached[i], 6'(r), 1'b0);
        end
        waited = 0;
        while ((waited < 50 || outstanding_count() > e + 2) && waited < 600) begin
          cycles(1);
          waited++;
        end
        if (outstanding_count() != e + 2)
          error($sformatf("bank %0d: %0d headers outstanding with a held miss in entry %0d, expected %0d", bank,
                          outstanding_count(), e, e + 2));

        // Release the new miss, then the held read below it
        held_lines.delete(table_line(table_base, pair));
        waited = 0;
        while (outstanding_count() > e && waited < 2000) begin
          cycles(1);
          waited++;
        end
        $display("cycle %0d: bank %0d: held miss in entry %0d used %0d table reads", cycle, bank, e,
                 table_reads.exists(pair) ? table_reads[pair] : 0);
        if (!table_reads.exists(pair) || table_reads[pair] != 1)
          error($sformatf("bank %0d: a write behind the held miss in entry %0d did not join it", bank, e));
        if (e > 0) begin
          held_lines.delete(table_line(table_base, singles[e - 1]));
          waited = 0;
          while (outstanding_count() > e - 1 && waited < 2000) begin
            cycles(1);
            waited++;
          end
          cycles(20);
        end
      end
      drain();
    end

    // Fills of a block whose watch is armed: one during the copy, one after the update
    migration_setup(6, 32'h1);
    pool.delete();
    mixed_pool(pool, 32, 32);
    hot_a = new_block(0);
    hot_b = new_block(0, unused_set(0));
    traffic(pool, 1, 1);
    for (int round = 0; round < 2; round++) begin
      int b;
      int waited;
      longint unsigned released;
      logic [27:0] target;
      logic [27:0] evictors[$];
      logic [27:0] blockers[$];
      int evictor_reads[$];
      target = round == 0 ? hot_a : hot_b;
      traffic(pool, 1, 1);

      // Make the block the hottest of channel 0, then stop its traffic
      heat(target, 30, 0, 40);
      cool(target);
      cycles(300);
      wait_loaded(0);

      // In round 1, hold five misses of other blocks of the bank until the block's miss is open,
      // so that it takes a later miss entry
      if (round == 1) begin
        for (int i = 0; i < 5; i++) begin
          blockers.push_back(new_block(0, unused_set(0)));
          held_lines[table_line(table_base, blockers[i])] = 1;
          u_host.send_one(blockers[i], 6'd0, 1'b0);
        end
        for (int waited = 0; waited < 2000 && !table_reads.exists(blockers[4]); waited++)
          cycles(1);
      end

      // Leave a miss for the block open, its table line held back
      open_held_miss(target, evictors);
      foreach (blockers[i])
        held_lines.delete(table_line(table_base, blockers[i]));

      // The arm finds the miss open; a write then merges behind the read
      csr_write(CSR_CTRL, 32'h3);
      wait_copy(target, 20000, b);
      if (b < 0) begin
        error($sformatf("round %0d: block %h was not migrated", round, target));
        held_lines.delete();
        break;
      end
      $display("cycle %0d: copy of block %h started on buffer %0d with its miss open (round %0d)", cycle, target, b, round);
      u_host.send_one(target, 6'd1, 1'b1);
      u_host.send_one(target, 6'd2, 1'b0);

      // In round 1, stop new migrations and hold back the table lines of the four blocks
      // that share the set, so that a read that misses shows its table read and installs nothing.
      // Then keep the host off bank 0 and arm a double error for the next install from a table fill
      // in bank 0, which the update must leave alone.
      if (round > 0) begin
        csr_write(CSR_CTRL, 32'h1);
        foreach (evictors[i]) begin
          evictor_reads.push_back(table_reads[evictors[i]]);
          held_lines[table_line(table_base, evictors[i])] = 1;
        end
        u_host.pool = pool[32:$];
        waited = 0;
        while (bank_fills_pending(0) && waited < 2000) begin
          cycles(1);
          waited++;
        end
        csr_write(CSR_ECC_INJECT, 32'h8000_4543);
        $display("cycle %0d: double error armed in bank 0 during the copy of block %h", cycle, target);
      end

      // Return the fill at once in round 0, and after the table write in round 1
      waited = 0;
      while (round > 0 && mig[b].active && !mig[b].table_sent && waited < 20000) begin
        cycles(1);
        waited++;
      end
      cycles(20);
      released = cycle;
      held_lines.delete(table_line(table_base, target));
      waited = 0;
      while ((fill_return_cycle[target] < released || (mig[b].active && !mig[b].done)) && waited < 20000) begin
        cycles(1);
        waited++;
      end
      $display("round %0d: block %h copy from %0d, table write at %0d, fill returned at %0d",
               round, target, mig[b].first_read, mig[b].table_cycle, fill_return_cycle[target]);
      if (!mig[b].done)
        error($sformatf("round %0d: migration of block %h did not complete", round, target));
      else if (round == 0 && !(fill_return_cycle[target] > mig[b].first_read && fill_return_cycle[target] < mig[b].table_cycle))
        error($sformatf("round 0: the fill of block %h did not return during its copy", target));
      else if (round > 0 && fill_return_cycle[target] <= mig[b].table_cycle)
        error($sformatf("round 1: the fill of block %h did not return after its table write", target));
      if (round > 0 && mig[b].done && evictors.size() == 4) begin
        check_set_after_update(target, evictors, evictor_reads);
        check_injection_after_update(target);
      end
      foreach (evictors[i])
        held_lines.delete(table_line(table_base, evictors[i]));
      csr_write(CSR_CTRL, 32'h1);
      waited = 0;
      while (migration_busy() && waited < 20000) begin
        cycles(1);
        waited++;
      end
    end
    settle_migrations();
    drain();
    read_block(hot_a);
    read_block(hot_b);
    drain();
    check_migration_counts();
  endtask

  // Injected cache errors
  task automatic run_ecc();
    logic [27:0] single_block;
    logic [27:0] double_block;
    logic [27:0] parity_block;
    logic [31:0] data;
    watchdog_us = 300.0;
    service_all(10, 20);
    power_up();
    single_block = new_block(1);
    firmware_remap(single_block, 2'd3, next_free_frame(3));
    double_block = new_block(2);
    parity_block = new_block(3);

    // Single error in bank 1 on a remapped block
    csr_write(CSR_ECC_INJECT, 32'h8001_0045);
    csr_expect(CSR_ECC_INJECT, 32'h0001_0045);
    u_host.send_one(single_block, 6'd2, 1'b0);
    drain();
    for (int i = 0; i < 6; i++)
      u_host.send_one(single_block, 6'(i), 1'(i % 2));
    drain();
    csr_expect(CSR_ECC_INJECT, 32'h0000_0000, 32'h8000_0000);
    csr_read(CSR_ECC_CORRECTED, data);
    $display("single error: ECC_CORRECTED %0d", data);
    if (data == 0)
      error("single error not counted");
    csr_expect(CSR_ECC_DETECTED, 0);
    if (table_reads[single_block] != 1)
      error($sformatf("corrected entry fetched %0d times", table_reads[single_block]));

    // Double error in bank 2
    csr_write(CSR_ECC_INJECT, 32'h8002_6849);
    u_host.send_one(double_block, 6'd0, 1'b0);
    drain();
    for (int i = 0; i < 4; i++)
      u_host.send_one(double_block, 6'(i), 1'b1);
    drain();
    csr_expect(CSR_ECC_INJECT, 32'h0000_0000, 32'h8000_0000);
    csr_read(CSR_ECC_DETECTED, data);
    $display("double error: ECC_DETECTED %0d, table reads of the block %0d", data, table_reads[double_block]);
    if (data == 0)
      error("double error not counted");
    if (table_reads[double_block] < 2)
      error("double error was not treated as a miss");

    // Single error on the overall parity bit in bank 3
    csr_read(CSR_ECC_CORRECTED, data);
    csr_write(CSR_ECC_INJECT, 32'h8003_0040);
    u_host.send_one(parity_block, 6'd0, 1'b0);
    drain();
    u_host.send_one(parity_block, 6'd1, 1'b0);
    drain();
    csr_expect(CSR_ECC_CORRECTED, data + 1, 32'hFFFF_FFFF);

    // Single errors at every code bit, one set a bit, in each of the four fills of an unused set.
    // Four fills of new blocks into an empty set take all four ways in whatever order pseudo-LRU
    // gives, so every way's correction is used. The blocks are remapped to frames anywhere in the
    // 28-bit range, so that the high frame bits are also set.
    for (int position = 0; position < 64; position++) begin
      logic [27:0] blocks[$];
      logic [31:0] corrected;
      logic [31:0] detected;
      int bank;
      int set;
      bank = position % CHANNELS;
      set = unused_set(bank);
      csr_read(CSR_ECC_CORRECTED, corrected);
      csr_read(CSR_ECC_DETECTED, detected);
      for (int fill = 0; fill < 4; fill++) begin
        logic [27:0] block;
        int chan;
        block = new_block(bank, set);
        chan = (bank + 1 + fill) % CHANNELS;
        firmware_remap(block, 2'(chan), far_frame(chan));
        blocks.push_back(block);
        csr_write(CSR_ECC_INJECT, 32'h8000_0040 | (32'(bank) << 16) | 32'(position));
        u_host.send_one(block, 6'd0, 1'b0);
        drain();
      end
      foreach (blocks[i])
        for (int line = 1; line < 4; line++)
          u_host.send_one(blocks[i], 6'(line), 1'(line % 2));
      drain();
      csr_read(CSR_ECC_CORRECTED, data);
      $display("bank %0d code bit %0d in four ways: ECC_CORRECTED %0d to %0d", bank, position, corrected, data);
      if (data == corrected)
        error($sformatf("single errors at code bit %0d in bank %0d not counted", position, bank));
      csr_expect(CSR_ECC_DETECTED, detected);
      foreach (blocks[i])
        if (table_reads[blocks[i]] != 1)
          error($sformatf("entry of block %h (fill %0d of its set) corrected at code bit %0d in bank %0d fetched %0d times",
                          blocks[i], i, position, bank, table_reads[blocks[i]]));
    end
    error_counts_at_end = 1'b0;
  endtask

  // DDR credits exhausted and bank queues full
  task automatic run_credits();
    logic [27:0] pool[$];
    logic [31:0] data;
    logic [31:0] status;
    int busy[CHANNELS];
    service_all(6, 30);
    power_up();
    for (int i = 0; i < 96; i++)
      pool.push_back(new_block(i % 4));
    warm(pool);
    traffic(pool, 1, 1);
    cycles(500);

    // Every channel stops returning credits
    for (int c = 0; c < CHANNELS; c++)
      stall(c, 1);
    cycles(400);
    if (host_rd_ready || host_wr_ready)
      error("host ready still high with every DDR credit in use");
    busy = '{u_ddr0.slots.size(), u_ddr1.slots.size(), u_ddr2.slots.size(), u_ddr3.slots.size()};
    $display("slots in use with every channel stalled: %0d %0d %0d %0d", busy[0], busy[1], busy[2], busy[3]);
    if (busy[0] != DDR_SLOTS && busy[1] != DDR_SLOTS && busy[2] != DDR_SLOTS && busy[3] != DDR_SLOTS)
      error("no port used all of its credits");
    csr_read(CSR_LOAD, data);
    csr_read(CSR_STATUS, status);
    for (int c = 0; c < CHANNELS; c++) begin
      $display("channel %0d: %0d credits in use, LOAD %0d, loaded %b", c, busy[c], field(data, c), status[4 + c]);
      if (field(data, c) < load_settle(0, busy[c], 400) || field(data, c) > busy[c] * 16)
        error($sformatf("LOAD of channel %0d is %0d with %0d credits in use", c, field(data, c), busy[c]));
      if (busy[c] == DDR_SLOTS && !status[4 + c])
        error($sformatf("channel %0d not shown loaded with every credit in use", c));
    end
    for (int c = 0; c < CHANNELS; c++)
      stall(c, 0);
    cycles(2000);

    // One channel stalls while the others run
    stall(2, 1);
    cycles(1000);
    stall(2, 0);
    cycles(1000);
    drain();
    cycles(300);
    csr_expect(CSR_LOAD, 0);
    csr_expect(CSR_STATUS, 32'h0000_0001, 32'h0000_00F1);
    $display("channel peak slots in use: %0d %0d %0d %0d", u_ddr0.max_in_use, u_ddr1.max_in_use, u_ddr2.max_in_use, u_ddr3.max_in_use);
  endtask

  // Core reset alone, under load and in a migration
  task automatic run_reset_core();
    logic [27:0] pool[$];
    logic [31:0] data;
    int waited;
    watchdog_us = 250.0;
    service_all(6, 14);
    power_up();
    migration_setup(8, 32'h1);
    mixed_pool(pool, 48, 48);
    traffic(pool, 1, 1);
    heat(new_block(0), 30, 0, 24);
    wait_loaded(0);
    csr_write(CSR_CTRL, 32'h3);
    waited = 0;
    while (!migration_busy() && waited < 30000) begin
      cycles(1);
      waited++;
    end
    if (!migration_busy())
      error("no migration to interrupt");
    cycles($urandom_range(300));
    #($urandom_range(999) / 1000.0);

    // Reset in the middle of the copy
    $display("cycle %0d: core reset during migration and traffic", cycle);
    host_up = 1'b0;
    rst_n = 1'b0;
    #($urandom_range(80, 20));
    csr_read(CSR_CTRL, data, RESP_SLVERR);
    csr_read(CSR_PLL_DIV, data);
    rst_n = 1'b1;
    csr.reset_core();
    check_load_after_reset();
    firmware_check_reset();
    $display("cycle %0d: ready stayed low for 500 cycles without CTRL.enable", cycle);
    firmware_start(32'h1);
    migration_setup();
    cycles(5000);

    // Minimum-length reset in plain traffic
    clear_hot();
    csr_write(CSR_CTRL, 32'h1);
    cycles(500);
    @(negedge core_clk_out);
    #($urandom_range(999) / 1000.0);
    host_up = 1'b0;
    rst_n = 1'b0;
    #20;
    rst_n = 1'b1;
    check_load_after_reset();
    firmware_check_reset();
    firmware_start(32'h1);
    cycles(2000);
    drain();
  endtask

  // LOAD reads 0 from its first answer after a core reset, since no credit is in use then
  task automatic check_load_after_reset();
    logic [31:0] data;
    logic [1:0] resp;
    bit completed;
    int answers;
    answers = 0;
    for (int i = 0; i < 200 && answers < 3; i++) begin
      u_axi.read(CSR_LOAD, data, resp, completed);
      if (completed && resp == RESP_OKAY) begin
        if (answers == 0)
          $display("cycle %0d: first LOAD answer after the core reset %h", cycle, data);
        answers++;
        if (data != 0)
          error($sformatf("LOAD reads %h after a core reset", data));
      end
    end
    if (answers == 0)
      error("LOAD never answered after the core reset");
  endtask

  // Registers after a core reset, with ready held low
  task automatic firmware_check_reset();
    logic [31:0] data;
    logic [1:0] resp;
    bit completed;
    bit ready;
    ready = 0;
    for (int i = 0; i < 400 && !ready; i++) begin
      u_axi.read(CSR_STATUS, data, resp, completed);
      ready = completed && resp == RESP_OKAY && data[0];
      if (!ready)
        #20;
    end
    csr_expect(CSR_CTRL, 0);
    csr_expect(CSR_TABLE_BASE, 0);
    csr_expect(CSR_HOT_THRESHOLD, 16);
    csr_expect(CSR_FREE_COUNT, 0);
    csr_expect(CSR_MIG_COUNT, 0);
    csr_expect(CSR_CANCEL_COUNT, 0);
    csr_expect(CSR_ECC_CORRECTED, 0);
    csr_expect(CSR_ECC_DETECTED, 0);
    migrations_done = 0;
    migrations_cancelled = 0;
    cycles(500);
  endtask

  // AXI reset and reference reset alone
  task automatic run_reset_other();
    logic [27:0] pool[$];
    logic [31:0] data;
    logic [1:0] resp;
    bit completed;
    service_all(6, 20);
    power_up();
    csr_write(CSR_HOT_THRESHOLD, 32'h21);
    for (int i = 0; i < 64; i++)
      pool.push_back(new_block(i % 4));
    traffic(pool, 1, 1);
    cycles(1000);

    // AXI reset in the middle of a read
    fork
      u_axi.read(CSR_HOT_THRESHOLD, data, resp, completed);
      begin
        #($urandom_range(8000, 1000) / 1000.0);
        axi_aresetn = 1'b0;
        #($urandom_range(40, 20));
        @(negedge axi_aclk);
        axi_aresetn = 1'b1;
      end
    join
    $display("AXI reset: the read in progress %s", completed ? "completed" : "was dropped");
    if (completed && (resp != RESP_OKAY || data != 32'h21))
      error($sformatf("read across the AXI reset answered %b %h", resp, data));

    // Access in the first cycle after the AXI reset
    csr_expect(CSR_ID, ID_VALUE);
    csr_expect(CSR_HOT_THRESHOLD, 32'h21);
    csr_expect(CSR_CTRL, 32'h1);
    if (!ready_allowed)
      error("host traffic stopped by the AXI reset");

    // Reference reset during traffic
    cycles(500);
    ref_rst_n = 1'b0;
    #20;
    csr_read(CSR_PLL_DIV, data, RESP_SLVERR);
    #($urandom_range(60, 30));
    @(posedge ref_clk);
    #1;
    ref_rst_n = 1'b1;
    u_axi.read(CSR_PLL_DIV, data, resp, completed);
    $display("PLL_DIV read in the first cycle after the reference reset: %b %0d", resp, data);
    if (!completed || !((resp == RESP_OKAY && data == 10) || resp == RESP_SLVERR))
      error("first PLL register access after the reference reset failed");
    #100;
    csr_expect(CSR_PLL_DIV, 10);
    csr_expect(CSR_PLL_CTRL, 32'h3);

    // Reference reset while a PLL register read waits for the reference domain. The read starts
    // once the handshake of the last access has returned to zero, so that it leaves dispatch.
    #100;
    fork
      u_axi.read(CSR_PLL_DIV, data, resp, completed);
      begin
        @(posedge axi_aclk iff (axi_arvalid && axi_arready));
        repeat (4) @(posedge axi_aclk);
        ref_rst_n = 1'b0;
        #60;
        @(posedge ref_clk);
        #1;
        ref_rst_n = 1'b1;
      end
    join
    $display("PLL_DIV read with the reference reset asserted during its wait: completed %b, %b %0d", completed, resp, data);
    if (!completed || resp != RESP_SLVERR)
      error("a PLL register read caught by the reference reset did not end with SLVERR");
    #100;
    csr_expect(CSR_PLL_DIV, 10);
    csr_expect(CSR_PLL_CTRL, 32'h3);
    cycles(1000);
    drain();

    // Divider back to 10 after a reference reset
    csr_write(CSR_PLL_DIV, 32'h0000_0055, 4'h0);
    csr_expect(CSR_PLL_DIV, 10);
    csr_write(CSR_PLL_DIV, 8);
    csr_expect(CSR_PLL_DIV, 8);
    #500;
    ref_rst_n = 1'b0;
    #50;
    ref_rst_n = 1'b1;
    #100;
    csr_expect(CSR_PLL_DIV, 10);
    wait_lock();
    csr_expect(CSR_PLL_CTRL, 32'h3);
  endtask

  // All resets together, and the core reset alone, in each cycle of a transfer
  task automatic run_reset_all();
    logic [27:0] pool[$];
    logic [31:0] data;
    logic [1:0] resp;
    bit completed;
    watchdog_us = 300.0;
    service_all(6, 20);
    power_up();
    for (int i = 0; i < 32; i++)
      pool.push_back(new_block(i % 4));
    traffic(pool, 1, 1);
    for (int step = 0; step < 48; step++) begin
      int delay;
      int variant;
      logic [31:0] value;
      variant = step % 3;
      delay = step / 3;
      value = 32'(8'($urandom_range(255, 1)));
      cycles($urandom_range(200, 50));
      fork
        u_axi.write(CSR_HOT_THRESHOLD, value, 4'hF, resp, completed);
        begin
          repeat (delay) @(negedge axi_aclk);
          #($urandom_range(1999) / 1000.0);
          if (variant != 2) begin
            host_up = 1'b0;
            rst_n = 1'b0;
          end
          if (variant != 1)
            axi_aresetn = 1'b0;
          if (variant == 0)
            ref_rst_n = 1'b0;
          #20;
          rst_n = 1'b1;
          axi_aresetn = 1'b1;
          #30;
          ref_rst_n = 1'b1;
        end
      join
      if (variant == 1 && completed && resp != RESP_OKAY && resp != RESP_SLVERR)
        error($sformatf("write across a core reset answered %b", resp));
      if (variant == 1 && !completed)
        error("write across a core reset got no response");
      if (variant != 2) begin
        firmware_check_reset();
        firmware_start(32'h1);
      end else begin
        csr_read(CSR_HOT_THRESHOLD, data);
        if (data != value && data != csr.hot_threshold)
          error($sformatf("HOT_THRESHOLD %h after an AXI reset, expected %h or %h", data, value, csr.hot_threshold));
        csr.hot_threshold = data;
      end
      if (variant != 2)
        csr.reset_core();
      csr_expect(CSR_PLL_DIV, 10);
      $display("cycle %0d: reset variant %0d at AXI cycle %0d of the write done", cycle, variant, delay);
    end
    drain();
  endtask

  // Every register, strobes and responses
  task automatic run_axi();
    logic [11:0] map[$];
    logic [11:0] holes[$];
    logic [31:0] data;
    int fill[CHANNELS];
    service_all(10, 20);

    // Core register access while the core is in reset
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    ref_rst_n = 1'b0;
    #60;
    ref_rst_n = 1'b1;
    axi_aresetn = 1'b1;
    #100;
    begin
      logic [1:0] resp;
      bit completed;
      u_axi.read(CSR_ID, data, resp, completed);
      $display("ID read during core reset answered %b %h", resp, data);
      if (!completed || !(resp == RESP_SLVERR || (resp == RESP_OKAY && data == ID_VALUE)))
        error("ID read during core reset");
    end
    csr_read(CSR_CTRL, data, RESP_SLVERR);
    csr_write(CSR_CTRL, 32'h3, 4'hF, RESP_SLVERR);
    csr_write(CSR_FREE_PUSH, 32'h0000_0001, 4'hF, RESP_SLVERR);
    csr_expect(CSR_PLL_DIV, 10);
    csr_expect(CSR_PLL_CTRL, 32'h1, 32'h1);
    rst_n = 1'b1;
    wait_lock();
    firmware_start(32'h1);

    // Reset values
    csr = new();
    csr.ctrl = 1;
    csr.table_base = 32'(table_base);
    map = '{CSR_ID, CSR_CTRL, CSR_TABLE_BASE, CSR_HOT_THRESHOLD, CSR_EPOCH, CSR_LOAD_THRESHOLD, CSR_PLL_DIV};
    foreach (map[i])
      csr_expect(map[i], csr.stored(map[i]));
    csr_expect(CSR_STATUS, 32'h1, 32'hFF);
    csr_expect(CSR_PLL_CTRL, 32'h3);
    csr_expect(CSR_FREE_COUNT, 0);
    csr_expect(CSR_MIG_COUNT, 0);
    csr_expect(CSR_CANCEL_COUNT, 0);
    csr_expect(CSR_ECC_INJECT, 0);
    csr_expect(CSR_ECC_CORRECTED, 0);
    csr_expect(CSR_ECC_DETECTED, 0);
    csr_expect(CSR_LOAD, 0);

    // RW registers, whole words and single bytes
    map = '{CSR_HOT_THRESHOLD, CSR_EPOCH, CSR_LOAD_THRESHOLD, CSR_TABLE_BASE};
    foreach (map[i]) begin
      csr_write(map[i], 32'hFFFF_FFFF);
      csr_expect(map[i], csr.stored(map[i]));
      for (int b = 0; b < 4; b++) begin
        csr_write(map[i], $urandom, 4'(1 << b));
        csr_expect(map[i], csr.stored(map[i]));
      end
      csr_write(map[i], 32'h0, 4'h0);
      csr_expect(map[i], csr.stored(map[i]));
    end
    csr_write(CSR_TABLE_BASE, 32'(table_base));
    csr_write(CSR_CTRL, 32'hFFFF_FFFC, 4'hF);
    csr_expect(CSR_CTRL, 0);
    csr_write(CSR_CTRL, 32'h1, 4'h2);
    csr_expect(CSR_CTRL, 0);
    ready_allowed = 1'b1;
    csr_write(CSR_CTRL, 32'h1, 4'h1);
    csr_expect(CSR_CTRL, 1);
    csr_write(CSR_PLL_DIV, 32'h0000_0033, 4'h0);
    csr_expect(CSR_PLL_DIV, 10);
    csr_write(CSR_PLL_DIV, 32'hFFFF_FF0A);
    csr_expect(CSR_PLL_DIV, 10);
    csr_write(CSR_PLL_CTRL, 32'h0, 4'h0);
    csr_expect(CSR_PLL_CTRL, 32'h3);
    csr_write(CSR_PLL_CTRL, 32'hFFFF_FFFD);
    csr_expect(CSR_PLL_CTRL, 32'h3);

    // Read-only registers ignore writes
    map = '{CSR_ID, CSR_STATUS, CSR_FREE_COUNT, CSR_MIG_COUNT, CSR_CANCEL_COUNT, CSR_ECC_CORRECTED, CSR_ECC_DETECTED, CSR_LOAD};
    foreach (map[i]) begin
      logic [1:0] resp;
      bit completed;
      logic [31:0] previous;
      csr_read(map[i], previous);
      u_axi.write(map[i], 32'h5A5A_5A5A, 4'hF, resp, completed);
      $display("write to read-only %h answered %b", map[i], resp);
      if (map[i] != CSR_LOAD && map[i] != CSR_STATUS)
        csr_expect(map[i], previous);
    end

    // ECC_INJECT fields act on any write
    csr_write(CSR_ECC_INJECT, 32'h0003_7F7F, 4'h1);
    csr_expect(CSR_ECC_INJECT, 32'h0003_7F7F);
    csr_write(CSR_ECC_INJECT, 32'h0, 4'h0);
    csr_expect(CSR_ECC_INJECT, 32'h0);

    // A read and a write offered in the same cycle
    fork
      csr_write(CSR_HOT_THRESHOLD, 32'h0000_005C);
      csr_expect(CSR_LOAD_THRESHOLD, csr.stored(CSR_LOAD_THRESHOLD));
    join
    csr_expect(CSR_HOT_THRESHOLD, 32'h0000_005C);

    // Two reads in a row with the first answer held back
    begin
      logic [31:0] first;
      logic [31:0] second;
      logic [1:0] first_resp;
      logic [1:0] second_resp;
      int answers;
      u_axi.read_pair(CSR_ID, CSR_HOT_THRESHOLD, 12, first, first_resp, second, second_resp, answers);
      $display("two reads in a row: %0d answers, %h (%b) and %h (%b)", answers, first, first_resp, second, second_resp);
      if (answers != 2 || first_resp != RESP_OKAY || first != ID_VALUE || second_resp != RESP_OKAY || second != 32'h0000_005C)
        error($sformatf("two reads in a row gave %0d answers, %h and %h", answers, first, second));
    end

    // Addresses outside the map, and misaligned addresses of registers
    holes = '{12'h00C, 12'h048, 12'h04C, 12'h100, 12'h800, 12'hFFC, 12'h001, 12'h006, 12'h017, 12'h042, 12'h045};
    foreach (holes[i]) begin
      csr_read(holes[i], data, RESP_DECERR);
      csr_write(holes[i], 32'h1, 4'hF, RESP_DECERR);
    end

    // Free list refill and its refusals. Channel 0 takes more than a quarter of the list, a push
    // without strobes still acts, and the list then fills to 64 frames.
    for (int i = 0; i < 20; i++)
      free_push(2'd0, next_free_frame(0));
    for (int c = 0; c < CHANNELS; c++)
      free_push(2'(c), next_free_frame((c + 1) % 4));
    free_push(2'd1, next_free_frame(1), 4'h0);
    fill = '{20, 36, 50, 64};
    for (int c = 1; c < CHANNELS; c++)
      while (queued_frames() < fill[c])
        free_push(2'(c), next_free_frame(c));
    check_free_counts();
    for (int c = 0; c < CHANNELS; c++)
      free_push(2'(c), next_free_frame(c));
    check_free_counts();
  endtask

  // Review cases 1 and 2 of the protocol model, then the sweeps and a cancel
  task automatic run_counterexamples();
    logic [27:0] pool[$];
    logic [27:0] single;
    logic [27:0] commit_block;
    logic [27:0] flood_block;
    logic [27:0] faded_block;
    logic [27:0] steady_block;
    logic [31:0] cancels_before;
    logic [31:0] cancels;
    int started_before;
    int steady_index;
    int faded_index;
    int b;
    int waited;
    int table_chan;
    watchdog_us = 300.0;
    service_all(6, 14);
    power_up();
    migration_setup(8, 32'h1);
    mixed_pool(pool, 64, 48);

    // Case 1: one very hot block, both staging buffers free
    single = new_block(0);
    traffic(pool, 1, 1);
    heat(single, 40, 2, 24);
    wait_loaded(0);
    csr_write(CSR_CTRL, 32'h3);
    run_until_migrations(pool, 1, 30000, 0);
    cycles(3000);
    $display("review case 1: %0d migrations, %0d without update; the block was never on both buffers at once",
             migrations_done, migrations_cancelled);
    if (migrations_done == 0)
      error("review case 1: the hot block never migrated");
    settle_migrations(32'h1);

    // Case 2: hold buffer fills after the commit while the table write waits
    clear_hot();
    service(0, 40, 80);
    do begin
      commit_block = new_block(0);
      table_chan = table_channel(table_base, commit_block);
    end while (table_chan == 0);
    for (int i = 0; i < 12; i++)
      pool.push_back(new_block(table_chan));
    u_host.pool = pool;
    heat(commit_block, 50, 0, 32);
    wait_loaded(0);
    csr_write(CSR_CTRL, 32'h3);
    waited = 0;
    b = 0;
    while (waited < 40000) begin
      if (mig[0].active && !mig[0].done && mig[0].block == commit_block && mig[0].write_beats == 256) begin
        b = 0;
        break;
      end
      if (mig[1].active && !mig[1].done && mig[1].block == commit_block && mig[1].write_beats == 256) begin
        b = 1;
        break;
      end
      cycles(1);
      waited++;
    end
    if (waited >= 40000)
      error("review case 2: the block's copy never finished");
    $display("cycle %0d: last copy beat of block %h, stalling table channel %0d", cycle, commit_block, table_chan);
    stall(table_chan, 1);
    u_host.hot_write_percent[0] = 50;
    cycles(400);
    stall(table_chan, 0);
    waited = 0;
    while (mig[b].active && !mig[b].done && waited < 5000) begin
      cycles(1);
      waited++;
    end
    $display("review case 2: block %h %s", commit_block, mig[b].done ? "updated after the stall" : "not updated");
    if (!mig[b].done)
      error("review case 2: the migration did not complete after its commit");
    settle_migrations();
    drain();
    read_block(commit_block);
    read_block(single);
    drain();

    // Sweeps halve the hot-list count of a block that is no longer read, so the block still read
    // migrates before it
    traffic(pool, 1, 1);
    faded_block = new_block(0);
    steady_block = new_block(0);
    heat(faded_block, 50, 0, 400);
    cool(faded_block);

    // Set an epoch shorter than the sweep first, which gives back-to-back sweeps
    csr_write(CSR_EPOCH, 100);
    cycles(400);
    csr_write(CSR_EPOCH, 300);
    heat(steady_block, 20, 0, 60);
    cycles(2500);

    // Stop the sweeps and let the block still read count up again
    csr_write(CSR_EPOCH, 0);
    cycles(1000);
    wait_loaded(0);
    started_before = started_blocks.size();
    csr_write(CSR_CTRL, 32'h3);
    steady_index = -1;
    faded_index = -1;
    waited = 0;
    while (steady_index < 0 && waited < 20000) begin
      cycles(10);
      waited += 10;
      for (int i = started_before; i < started_blocks.size(); i++) begin
        if (started_blocks[i] == steady_block && steady_index < 0)
          steady_index = i;
        if (started_blocks[i] == faded_block && faded_index < 0)
          faded_index = i;
      end
    end
    csr_write(CSR_CTRL, 32'h1);
    wait_migration_idle();
    $display("cycle %0d: after the sweeps %0d migrations started, block still read %h started %0d, faded block %h started %0d",
             cycle, started_blocks.size() - started_before, steady_block, steady_index >= 0, faded_block, faded_index >= 0);
    if (steady_index < 0)
      error($sformatf("sweeps: block %h, still read, never migrated", steady_block));
    else if (faded_index >= 0 && faded_index < steady_index)
      error($sformatf("sweeps: block %h migrated before %h, although it was no longer read over the sweeps", faded_block,
                      steady_block));
    clear_hot();
    settle_migrations();
    drain();
    read_block(faded_block);
    read_block(steady_block);
    drain();

    // Writes fill the hold buffer before the commit, which cancels the migration. Sweeps keep
    // running, so that the blocks hot before fade and only this block is offered.
    clear_hot();
    traffic(pool, 1, 1);
    csr_write(CSR_EPOCH, 300);
    flood_block = new_block(0);
    heat(flood_block, 40, 0, 32);
    u_host.hot_write_percent[0] = 100;
    wait_loaded(0);
    csr_read(CSR_CANCEL_COUNT, cancels_before);
    csr_write(CSR_CTRL, 32'h3);
    cancels = cancels_before;
    waited = 0;
    while (cancels == cancels_before && waited < 20000) begin
      cycles(50);
      waited += 50;
      csr_read(CSR_CANCEL_COUNT, cancels);
    end
    csr_write(CSR_CTRL, 32'h1);
    csr_write(CSR_EPOCH, 0);
    $display("cycle %0d: block %h hot with writes, CANCEL_COUNT %0d to %0d", cycle, flood_block, cancels_before, cancels);
    if (cancels == cancels_before)
      error("a full hold buffer before the commit cancelled no migration");
    clear_hot();

    // Close the cancelled copies and read the block back
    wait_migration_idle();
    settle_migrations();
    drain();
    read_block(flood_block);
    drain();
    check_free_counts();

    check_migration_counts();

    // Headers that arrive while held headers are released
    release_phase();

    // A block taken up again after a cancel
    retake_phase();
  endtask

  // A watch slot holds its block until the release that follows a cancel has ended, so the other
  // slot may not take the block up again while its held writes are still on their way to the old
  // frame. Two read-only blocks of bank 0 carry the load of channel 0, a hotter decoy and the
  // block, and migrate at once on the two staging buffers. Once the decoy's migration has
  // completed, which frees its buffer, 40 writes to distinct lines of the block fill the hold
  // buffer and cancel its migration. The block, still the hottest, must then be copied again with
  // migration left on, while cold blocks keep channel 0 loaded. That copy must complete with no
  // host write reaching the old frame after its first copy read, and every line must read back the
  // last write to it.
  task automatic retake_phase();
    localparam int WRITES = 40;
    logic [27:0] pool[$];
    logic [27:0] decoy;
    logic [27:0] block;
    logic [31:0] cancels_before;
    logic [31:0] cancels;
    int decoy_buffer;
    int buffer;
    int waited;
    bit decoy_done;
    bit retaken;
    $display("cycle %0d: a block taken up again after a cancel", cycle);
    clear_hot();
    restart_core();
    migration_setup(8, 32'h1);
    for (int c = 1; c < CHANNELS; c++)
      service(c, 2, 8, 0);
    mixed_pool(pool, 0, 48);
    traffic(pool, 1, 1, 60);
    decoy = new_block(0);
    block = new_block(0);
    heat(decoy, 20, 0, 48);
    heat(block, 20, 0, 32);
    wait_loaded(0);
    csr_read(CSR_CANCEL_COUNT, cancels_before);
    csr_write(CSR_CTRL, 32'h3);

    // Stop the decoy once its copy runs, and wait for the block's copy and the decoy's update
    wait_copy(decoy, 20000, decoy_buffer);
    cool(decoy);
    wait_copy(block, 20000, buffer);
    decoy_done = 0;
    waited = 0;
    while (!decoy_done && waited < 20000) begin
      cycles(1);
      waited++;
      foreach (completed_blocks[i])
        if (completed_blocks[i] == decoy)
          decoy_done = 1;
    end
    $display("cycle %0d: retake: decoy %h on buffer %0d updated %b, block %h on buffer %0d", cycle, decoy, decoy_buffer,
             decoy_done, block, buffer);
    if (decoy_buffer < 0 || buffer < 0 || !decoy_done || !mig[buffer].active || mig[buffer].done) begin
      error($sformatf("retake: block %h was not being copied once the migration of decoy %h had completed", block, decoy));
      return;
    end

    // Slow the copy writes, so that the writes to the block reach the hold buffer before the commit
    write_ready_percent = 20;
    for (int l = 0; l < WRITES; l++)
      u_host.send_one(block, 6'(l), 1'b1);
    $display("cycle %0d: %0d writes to %h during its copy", cycle, WRITES, block);
    cancels = cancels_before;
    waited = 0;
    while (cancels == cancels_before && waited < 10000) begin
      cycles(50);
      waited += 50;
      csr_read(CSR_CANCEL_COUNT, cancels);
    end
    write_ready_percent = 100;
    $display("cycle %0d: retake: CANCEL_COUNT %0d to %0d", cycle, cancels_before, cancels);
    if (cancels == cancels_before)
      error($sformatf("retake: %0d writes during the copy of block %h cancelled no migration", WRITES, block));

    // Stop the block's traffic. Reads of 256 cold blocks keep channel 0 loaded instead, with a few
    // reads each, far below the threshold.
    cool(block);
    for (int i = 0; i < 256; i++)
      pool.push_back(new_block(0));
    traffic(pool, 1, 0, 60);

    // Wait for the copy after the cancel to complete
    retaken = 0;
    waited = 0;
    while (!retaken && waited < 30000) begin
      cycles(10);
      waited += 10;
      foreach (completed_blocks[i])
        if (completed_blocks[i] == block)
          retaken = 1;
    end
    csr_write(CSR_CTRL, 32'h1);
    clear_hot();
    $display("cycle %0d: retake: block %h copied again and updated %b", cycle, block, retaken);
    if (!retaken)
      error($sformatf("retake: block %h, still the hottest, was not copied again after the cancel", block));
    settle_migrations();
    drain();
    read_block(block);
    drain();
    check_free_counts();
    check_migration_counts();
  endtask

  // A header that reaches a block while its held headers are released joins the end of the
  // release, also in the cycle in which the hold buffer runs empty. In each round one block of
  // bank 0 migrates on one watch slot, the rounds taking the slots in turn. For slot 1 a hotter
  // decoy takes slot 0 first and its traffic stops once its copy starts. No other traffic reaches
  // bank 0. From the block's last copy beat, its headers come exactly every other cycle, half of
  // them writes, so that they wait in the hold buffer from the commit. After the update the release
  // sends one header a cycle and takes one every other cycle, so the buffer runs empty in a cycle
  // just before a header arrives. Every header must leave once, in order, for a place its block
  // held. Each round starts from a core reset, so that no block of an earlier round is hotter.
  task automatic release_phase();
    localparam int ROUNDS = 4;
    int slot_releases[2];
    $display("cycle %0d: release of held headers under traffic", cycle);
    slot_releases = '{0, 0};
    for (int round = 0; round < ROUNDS; round++) begin
      logic [27:0] pool[$];
      logic [27:0] block;
      logic [27:0] decoy;
      int slot;
      int buffer;
      int waited;
      int steps;
      longint unsigned done_cycle;
      bit done;
      slot = round % 2;
      clear_hot();
      restart_core();
      migration_setup(8, 32'h1);
      for (int c = 1; c < CHANNELS; c++)
        service(c, 2, 8, 0);
      mixed_pool(pool, 0, 48);
      traffic(pool, 1, 1, 60);
      decoy = new_block(0);
      block = new_block(0);
      if (slot == 1)
        heat(decoy, 20, 0, 48);
      heat(block, 20, 0, 32);
      wait_loaded(0);
      csr_write(CSR_CTRL, 32'h3);

      // Stop the decoy once its copy runs, and stop new migrations once the block's copy runs
      buffer = -1;
      waited = 0;
      while (buffer < 0 && waited < 20000) begin
        for (int b = 0; b < 2; b++) begin
          if (mig[b].active && !mig[b].done && mig[b].block == decoy)
            cool(decoy);
          if (mig[b].active && !mig[b].done && mig[b].block == block)
            buffer = b;
        end
        cycles(1);
        waited++;
      end
      csr_write(CSR_CTRL, 32'h1);
      if (buffer < 0) begin
        error($sformatf("release round %0d: block %h was not migrated", round, block));
        continue;
      end
      slot_releases[buffer]++;
      waited = 0;
      while (mig[buffer].active && !mig[buffer].done && mig[buffer].write_beats < 4 * LINES && waited < 20000) begin
        cycles(1);
        waited++;
      end

      // One header every other cycle until 400 cycles after the update
      clear_hot();
      steps = 0;
      done = 0;
      done_cycle = 0;
      while (steps < 8000 && !(done && cycle > done_cycle + 400)) begin
        burst_cycle_t step;
        while (u_host.burst.size() < 16) begin
          step.rd_on = steps % 4 == 0;
          step.rd_line = {block, 6'(steps % 64)};
          step.wr_on = steps % 4 == 2;
          step.wr_line = {block, 6'(steps % 64)};
          u_host.burst.push_back(step);
          steps++;
        end
        cycles(1);
        if (!done && (mig[buffer].done || !mig[buffer].active)) begin
          done = 1;
          done_cycle = cycle;
        end
      end
      while (u_host.burst.size() > 0)
        cycles(1);
      $display("cycle %0d: release round %0d: block %h on watch slot %0d, update seen %b, %0d paced steps", cycle, round,
               block, buffer, mig[buffer].done, steps);
      if (!mig[buffer].done)
        error($sformatf("release round %0d: the migration of block %h did not complete", round, block));
      settle_migrations();
      drain();
      read_block(block);
      drain();
      check_free_counts();
      check_migration_counts();
    end
    $display("cycle %0d: releases under paced traffic on watch slot 0: %0d, slot 1: %0d", cycle, slot_releases[0],
             slot_releases[1]);
    if (slot_releases[0] == 0 || slot_releases[1] == 0)
      error("the releases under paced traffic did not use both watch slots");
  endtask

  // Migrations completed for a block
  function automatic int completions(logic [27:0] block);
    int count;
    count = 0;
    foreach (completed_blocks[i])
      count += int'(completed_blocks[i] == block);
    return count;
  endfunction

  // Misses of three banks drain to one slow port. Firmware remaps blocks of the three other banks to
  // frames on the slow channel, and the write port offers a new block in every cycle, so every header
  // misses and the miss entries of three banks fill and drain all the time.
  task automatic run_drain_order();
    localparam int BLOCKS = 10000;
    localparam int TRAFFIC_CYCLES = 20000;
    localparam int SLOW_PACE = 5;
    localparam int DRAIN_LIMIT = 576 * SLOW_PACE;
    localparam logic [27:0] FRAME_BASE = 28'h0D0_0000;
    logic [27:0] blocks[$];
    logic [27:0] frame;
    int slow;
    slow = $urandom_range(3);
    service_all(2, 4, 0);
    pace(slow, SLOW_PACE);
    power_up();
    csr_write(CSR_EPOCH, 0);

    // Remap blocks of the other banks to distinct frames on the slow channel
    frame = FRAME_BASE;
    while (blocks.size() < BLOCKS) begin
      blocks.push_back(new_block((slow + 1 + blocks.size() % 3) % CHANNELS));
      while (home_channel(frame) != 2'(slow))
        frame++;
      firmware_remap_entry(blocks[$], 2'(slow), frame);
      frame++;
    end
    $display("cycle %0d: %0d blocks of banks other than %0d remapped to channel %0d, which takes one request every %0d cycles",
             cycle, BLOCKS, slow, slow, SLOW_PACE);

    // Write the next block in every cycle
    fill_wait_limit = DRAIN_LIMIT;
    u_host.pool_in_order = 1'b1;
    traffic(blocks, 1'b0, 1'b1);
    for (int waited = 0; waited < TRAFFIC_CYCLES; waited += 1000) begin
      cycles(1000);
      if (waited % 5000 == 0)
        $display("cycle %0d: %0d writes accepted, %0d sent, longest wait from a table line to port %0d so far %0d cycles",
                 cycle, accepted_writes, departed_host, slow, fill_wait_max);
    end
    drain();
    $display("cycle %0d: longest wait from the last beat of a table line to port %0d: %0d cycles, %0d headers over the limit of %0d",
             cycle, slow, fill_wait_max, fill_waits_over, DRAIN_LIMIT);
    fill_wait_limit = 0;
    u_host.pool_in_order = 1'b0;
  endtask

  // Blocks whose reads reach their banks as fast as the slow port drains them. One block of each
  // bank lies on the slow channel, and the read port offers the four in turn in every cycle with
  // migration enabled. Each block's first read misses and later reads reach the bank while the miss
  // is open. Once the table line has returned they must hit and count, so that every block becomes
  // hot and moves. Each round draws new blocks after a core reset, because an open miss that outlasts
  // the traffic depends on the phase of the arrivals, and the run stops at the first round that
  // leaves a block behind.
  task automatic run_open_miss();
    localparam int ROUNDS = 6;
    power_up();
    for (int round = 0; round < ROUNDS && errors == 0; round++) begin
      if (round > 0)
        restart_core();
      open_miss_round(round);
    end
  endtask

  task automatic open_miss_round(int round);
    localparam int SLOW_PACE = 7;
    localparam int MOVE_LIMIT = 10000;
    logic [27:0] blocks[$];
    logic [31:0] status;
    logic [31:0] free_count;
    int slow;
    int moved;
    longint unsigned start;
    slow = $urandom_range(3);
    service_all(2, 4, 0);
    for (int c = 0; c < CHANNELS; c++)
      pace(c, c == slow ? SLOW_PACE : 1);
    csr_write(CSR_HOT_THRESHOLD, 16);
    csr_write(CSR_EPOCH, 0);
    for (int c = 0; c < CHANNELS; c++)
      if (c != slow)
        push_frames(c, 4);

    // One block of each bank on the slow channel, three of them remapped there
    for (int k = 0; k < CHANNELS; k++) begin
      blocks.push_back(new_block(k));
      if (k != slow)
        firmware_remap(blocks[k], 2'(slow), far_frame(slow));
    end
    csr_write(CSR_CTRL, 32'h3);
    u_host.pool_in_order = 1'b1;
    traffic(blocks, 1'b1, 1'b0);
    start = cycle;
    $display("cycle %0d: round %0d: blocks %h %h %h %h read in turn on channel %0d, one request every %0d cycles", cycle,
             round, blocks[0], blocks[1], blocks[2], blocks[3], slow, SLOW_PACE);

    // Wait until every block has moved once
    moved = 0;
    while (moved < CHANNELS && cycle - start < MOVE_LIMIT) begin
      cycles(100);
      moved = 0;
      foreach (blocks[k])
        moved += int'(completions(blocks[k]) > 0);
    end
    csr_read(CSR_STATUS, status);
    csr_read(CSR_FREE_COUNT, free_count);
    $display("cycle %0d: round %0d: %0d of 4 blocks moved off channel %0d in %0d cycles, STATUS %h, FREE_COUNT %h", cycle,
             round, moved, slow, cycle - start, status, free_count);
    foreach (blocks[k])
      if (completions(blocks[k]) == 0)
        error($sformatf("block %h of bank %0d, read in every fourth cycle, still on loaded channel %0d %0d cycles after its reads began, with %0d table read (limit %0d)",
                        blocks[k], k, slow, cycle - start, table_reads.exists(blocks[k]) ? table_reads[blocks[k]] : 0,
                        MOVE_LIMIT));
    traffic(blocks, 1'b0, 1'b0);
    u_host.pool_in_order = 1'b0;
    settle_migrations(32'h1);
    drain();
    check_migration_counts();
  endtask

  // A watch slot releasing after a cancel while its block is still read. Block B of the slow
  // channel is read in about three cycles of ten. Once its copy has started, 60 writes, one every
  // other cycle, fill the hold buffer and cancel the migration, and the reads go on. The release
  // must end, and B, still the hottest, must be copied again and moved.
  task automatic run_open_release();
    localparam int SLOW_PACE = 6;
    localparam int WRITES = 60;
    localparam int RETRY_LIMIT = 5000;
    logic [27:0] pool[$];
    logic [27:0] block;
    logic [31:0] cancels_before;
    logic [31:0] cancels;
    logic [31:0] status;
    logic [31:0] free_count;
    int slow;
    int buffer;
    int waited;
    int retry_read_percent;
    longint unsigned cancel_cycle;
    retry_read_percent = 30;
    void'($value$plusargs("retry_read_percent=%d", retry_read_percent));
    slow = $urandom_range(3);
    service_all(2, 4, 0);
    pace(slow, SLOW_PACE);
    power_up();
    csr_write(CSR_EPOCH, 0);
    for (int c = 0; c < CHANNELS; c++)
      if (c != slow)
        push_frames(c, 4);
    block = new_block(slow);
    pool.push_back(block);
    csr_read(CSR_CANCEL_COUNT, cancels_before);
    csr_write(CSR_CTRL, 32'h3);
    traffic(pool, 1'b1, 1'b0, 30);

    // Fill the hold buffer once the copy has started. Slow the copy writes, so that the commit
    // cannot come before the hold buffer is full.
    wait_copy(block, 20000, buffer);
    if (buffer < 0) begin
      error($sformatf("block %h on loaded channel %0d was never copied", block, slow));
      return;
    end
    write_ready_percent = 20;
    cancels = cancels_before;
    fork
      for (int l = 0; l < WRITES; l++) begin
        u_host.send_one(block, 6'(l), 1'b1);
        cycles(1);
      end
      begin
        waited = 0;
        while (cancels == cancels_before && waited < 10000) begin
          cycles(20);
          waited += 20;
          csr_read(CSR_CANCEL_COUNT, cancels);
        end
      end
    join
    write_ready_percent = 100;
    traffic(pool, 1'b1, 1'b0, retry_read_percent);
    cancel_cycle = cycle;
    $display("cycle %0d: %0d writes to %h during its copy on buffer %0d, CANCEL_COUNT %0d to %0d, reads go on in %0d%% of cycles",
             cycle, WRITES, block, buffer, cancels_before, cancels, retry_read_percent);
    if (cancels == cancels_before) begin
      error($sformatf("%0d writes during the copy of block %h cancelled no migration", WRITES, block));
      return;
    end

    // Wait for the block to be copied again and moved
    while (completions(block) == 0 && cycle - cancel_cycle < RETRY_LIMIT)
      cycles(10);
    csr_read(CSR_STATUS, status);
    csr_read(CSR_FREE_COUNT, free_count);
    $display("cycle %0d: block %h moved within %0d cycles of the cancel: %b, STATUS %h, FREE_COUNT %h", cycle, block,
             cycle - cancel_cycle, completions(block) > 0, status, free_count);
    if (completions(block) == 0)
      error($sformatf("block %h, cancelled by a full hold buffer and still read, not moved off loaded channel %0d in the %0d cycles after the cancel",
                      block, slow, RETRY_LIMIT));
    traffic(pool, 1'b0, 1'b0);
    csr_write(CSR_CTRL, 32'h1);
    wait_migration_idle();
    settle_migrations(32'h1);
    drain();
    read_block(block);
    drain();
    check_migration_counts();
  endtask

  // A remapped block on a loaded channel whose free queue holds 16 frames. Only one quiet channel
  // has frames, and the block must move there.
  task automatic run_full_queue();
    localparam int SLOW_PACE = 6;
    localparam int MOVE_LIMIT = 5000;
    logic [27:0] pool[$];
    logic [27:0] block;
    logic [31:0] status;
    logic [1:0] chan;
    logic [27:0] frame;
    bit remapped;
    int slow;
    int home;
    int target;
    int slow_frames;
    longint unsigned start;
    slow_frames = 16;
    void'($value$plusargs("slow_frames=%d", slow_frames));
    slow = $urandom_range(3);
    home = (slow + 1 + $urandom_range(2)) % CHANNELS;
    target = (slow + 1 + $urandom_range(2)) % CHANNELS;
    service_all(2, 4, 0);
    pace(slow, SLOW_PACE);
    power_up();
    csr_write(CSR_EPOCH, 0);
    block = new_block(home);
    firmware_remap(block, 2'(slow), far_frame(slow));
    push_frames(slow, slow_frames);
    push_frames(target, 4);
    pool.push_back(block);
    csr_write(CSR_CTRL, 32'h3);
    traffic(pool, 1'b1, 1'b0);
    start = cycle;
    $display("cycle %0d: block %h of bank %0d remapped to channel %0d with %0d frames in its queue, read in every cycle, and 4 frames on channel %0d",
             cycle, block, home, slow, slow_frames, target);

    // Wait for the block to move
    while (completions(block) == 0 && cycle - start < MOVE_LIMIT)
      cycles(10);
    location(block, chan, frame, remapped);
    csr_read(CSR_STATUS, status);
    $display("cycle %0d: block %h on channel %0d frame %h after %0d cycles, STATUS %h", cycle, block, chan, frame,
             cycle - start, status);
    if (completions(block) == 0)
      error($sformatf("block %h not moved off loaded channel %0d, whose free queue holds %0d frames, in %0d cycles",
                      block, slow, slow_frames, MOVE_LIMIT));
    else if (chan != 2'(target))
      error($sformatf("block %h moved to channel %0d, but only channel %0d had free frames", block, chan, target));
    traffic(pool, 1'b0, 1'b0);
    settle_migrations(32'h1);
    drain();
    check_migration_counts();
  endtask

  // Copies alone must start no migration. Two hot blocks of every bank, then the two of the slow
  // channel load it until a copy starts, and the host stops. Every controller takes one request
  // every 6 cycles, so a copy's own reads and writes fill the credits of its source and target.
  // Once the last host request has finished, no channel is loaded by host traffic, so no copy may
  // start after the decisions still in flight, and STATUS must show no load and no migration.
  task automatic run_quiet_copies();
    localparam int PACE = 6;
    localparam int QUIET_WINDOW = 3000;
    logic [27:0] blocks[$];
    logic [27:0] slow_blocks[$];
    logic [31:0] status;
    int slow;
    int started_before;
    int allowed;
    longint unsigned stop_cycle;
    longint unsigned quiet_cycle;
    service_all(15, 25, 0);
    for (int c = 0; c < CHANNELS; c++)
      pace(c, PACE);
    power_up();
    csr_write(CSR_EPOCH, 0);
    for (int c = 0; c < CHANNELS; c++)
      push_frames(c, 6);

    // Two blocks of each bank, read 30 times each
    for (int k = 0; k < CHANNELS; k++)
      for (int i = 0; i < 2; i++)
        blocks.push_back(new_block(k));
    for (int r = 0; r < 30; r++)
      foreach (blocks[i])
        u_host.send_one(blocks[i], 6'(r), 1'b0);
    drain();

    // Load one channel with its two blocks until a copy starts, then stop the host
    slow = $urandom_range(3);
    slow_blocks.push_back(blocks[2 * slow]);
    slow_blocks.push_back(blocks[2 * slow + 1]);
    traffic(slow_blocks, 1'b1, 1'b0);
    wait_loaded(slow);
    started_before = started_blocks.size();
    csr_write(CSR_CTRL, 32'h3);
    while (started_blocks.size() == started_before)
      cycles(1);
    traffic(slow_blocks, 1'b0, 1'b0);
    stop_cycle = cycle;

    // Wait for the last host request to finish, then for the decisions still in flight
    while (host_rd_valid || host_wr_valid || outstanding_count() > 0 || host_slots_busy() > 0)
      cycles(1);
    quiet_cycle = cycle;
    $display("cycle %0d: host stopped at cycle %0d, last host request finished", cycle, stop_cycle);
    cycles(START_WINDOW);
    allowed = started_blocks.size();
    $display("cycle %0d: %0d migrations started since migration was enabled", cycle, allowed - started_before);
    cycles(QUIET_WINDOW);
    csr_read(CSR_STATUS, status);
    $display("cycle %0d: %0d more migrations in %0d cycles without host traffic, STATUS %h", cycle,
             started_blocks.size() - allowed, QUIET_WINDOW, status);
    for (int i = allowed; i < started_blocks.size(); i++)
      error($sformatf("migration of block %h started with no host request in use since cycle %0d", started_blocks[i],
                      quiet_cycle));
    if (status[1] || status[7:4] != '0)
      error($sformatf("STATUS %h %0d cycles after the last host request, expected no migration and no loaded channel",
                      status, cycle - quiet_cycle));
    settle_migrations(32'h1);
    drain();
    check_migration_counts();
  endtask

  // A bank's hot list filled across sweeps. Four blocks enter, sweeps halve their counts to 0, and
  // four more take the last free entries. The first block, moved by firmware to a channel of its
  // own, must still be in the list, so it must be offered and copied once that channel is loaded.
  task automatic run_hot_list_fill();
    localparam int ENTRIES = 8;
    localparam int ENTER_THRESHOLD = 2;
    localparam int EPOCH_CYCLES = 256;
    localparam int SWEEPS = 10;
    localparam int LOADERS = 32;
    localparam int SLOW_PACE = 6;
    localparam int COPY_LIMIT = 400;
    logic [27:0] blocks[$];
    logic [27:0] pool[$];
    logic [27:0] first;
    int bank;
    int slow;
    int buffer;
    int started_before;
    longint unsigned start;
    bank = $urandom_range(3);
    slow = (bank + 1 + $urandom_range(2)) % CHANNELS;
    service_all(2, 4, 0);
    power_up();
    csr_write(CSR_EPOCH, 0);
    csr_write(CSR_HOT_THRESHOLD, ENTER_THRESHOLD);
    for (int c = 0; c < CHANNELS; c++)
      if (c != slow)
        push_frames(c, 4);

    // Enter four blocks, the first moved to the slow channel
    for (int i = 0; i < ENTRIES; i++)
      blocks.push_back(new_block(bank));
    first = blocks[0];
    firmware_remap(first, 2'(slow), far_frame(slow));
    for (int i = 0; i < ENTRIES / 2; i++)
      enter_hot_list(blocks[i]);
    $display("cycle %0d: blocks %h %h %h %h of bank %0d entered its hot list, the first moved to channel %0d", cycle,
             blocks[0], blocks[1], blocks[2], blocks[3], bank, slow);

    // Halve every count to 0. Eight sweeps clear an 8-bit count, and each takes at most the epoch
    // and the 128 cycles of its sweep.
    csr_write(CSR_EPOCH, EPOCH_CYCLES);
    cycles(SWEEPS * (EPOCH_CYCLES + 128));
    csr_write(CSR_EPOCH, 0);
    cycles(200);
    $display("cycle %0d: %0d epochs of %0d cycles have halved the counts", cycle, SWEEPS, EPOCH_CYCLES);

    // Fill the last four entries
    for (int i = ENTRIES / 2; i < ENTRIES; i++)
      enter_hot_list(blocks[i]);
    $display("cycle %0d: blocks %h %h %h %h entered the same list, which now holds %0d blocks", cycle,
             blocks[4], blocks[5], blocks[6], blocks[7], ENTRIES);

    // Refresh the first block's count, with the threshold out of reach for every other block
    csr_write(CSR_HOT_THRESHOLD, 255);
    u_host.send_one(first, 6'($urandom_range(63)), 1'b0);
    drain();

    // Load the slow channel from its own bank
    for (int i = 0; i < LOADERS; i++)
      pool.push_back(new_block(slow));
    pace(slow, SLOW_PACE);
    u_host.pool_in_order = 1'b1;
    traffic(pool, 1'b1, 1'b0);
    wait_loaded(slow);
    started_before = started_blocks.size();
    csr_write(CSR_CTRL, 32'h3);
    start = cycle;
    wait_copy(first, COPY_LIMIT, buffer);
    $display("cycle %0d: copy of block %h started %0d cycles after migration was enabled: %b", cycle, first,
             cycle - start, buffer >= 0);
    if (buffer < 0)
      error($sformatf("block %h, in the hot list of bank %0d with room to spare when the list filled, not copied off loaded channel %0d in %0d cycles (%0d other copies started)",
                      first, bank, slow, COPY_LIMIT, started_blocks.size() - started_before));
    traffic(pool, 1'b0, 1'b0);
    u_host.pool_in_order = 1'b0;
    pace(slow, 1);
    settle_migrations(32'h1);
    drain();
    read_block(first);
    drain();
    check_migration_counts();
  endtask

  // Read a new block twice, so that the second read hits with an estimate of at least 2
  task automatic enter_hot_list(logic [27:0] block);
    for (int r = 0; r < 2; r++) begin
      u_host.send_one(block, 6'($urandom_range(63)), 1'b0);
      drain();
    end
  endtask

  // The run is chosen by plusarg. Each run lives in an initial block of its own, so that the simulator builds it
  // as a function of its own: in one block, every run's tasks were expanded into a single function that took
  // most of the bench's compile time.
  bit run_chosen;
  int run_seed;
  bit run_seeded;

  initial begin
    run_seeded = $value$plusargs("seed=%d", run_seed);
    if ($value$plusargs("period_ns=%f", ref_period_ns))
      $display("reference clock period %0.3f ns", ref_period_ns);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("run %s", test_name);
    if (!(test_name inside {"workload", "latency", "passthrough", "migration", "miss", "ecc", "credits", "reset_core", "reset_other", "reset_all", "axi", "counterexamples",
                         "drain_order", "open_miss", "open_release", "full_queue", "quiet_copies",
                         "hot_list_fill"})) begin
      error($sformatf("unknown run %s", test_name));
      finish_run();
    end
    run_chosen = 1'b1;
  end

  // Seed the random numbers of the process that runs the test
  function automatic void seed_run();
    if (run_seeded)
      void'($urandom(run_seed));
  endfunction

  initial begin
    wait (run_chosen);
    if (test_name == "workload") begin
      seed_run();
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "latency") begin
      seed_run();
      run_latency();
      finish_run();
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "passthrough") begin
      seed_run();
      run_passthrough();
      finish_run();
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "migration") begin
      seed_run();
      run_migration();
      finish_run();
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "miss") begin
      seed_run();
      run_miss();
      finish_run();
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "ecc") begin
      seed_run();
      run_ecc();
      finish_run();
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "credits") begin
      seed_run();
      run_credits();
      finish_run();
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "reset_core") begin
      seed_run();
      run_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "reset_other") begin
      seed_run();
      run_reset_other();
      finish_run();
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "reset_all") begin
      seed_run();
      run_reset_all();
      finish_run();
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "axi") begin
      seed_run();
      run_axi();
      finish_run();
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "counterexamples") begin
      seed_run();
      run_counterexamples();
      finish_run();
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "drain_order") begin
      seed_run();
      run_drain_order();
      finish_run();
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "open_miss") begin
      seed_run();
      run_open_miss();
      finish_run();
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "open_release") begin
      seed_run();
      run_open_release();
      finish_run();
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "full_queue") begin
      seed_run();
      run_full_queue();
      finish_run();
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "quiet_copies") begin
      seed_run();
      run_quiet_copies();
      finish_run();
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "hot_list_fill") begin
      seed_run();
      run_hot_list_fill();
      finish_run();
    end
  end

endmodule
