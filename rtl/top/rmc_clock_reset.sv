// Clock and reset unit

module rmc_clock_reset (
  input  logic ref_clk,
  input  logic axi_aclk,
  input  logic scan_clk,
  input  logic pll_clk_out,
  input  logic pll_lock,
  input  logic test_mode,
  input  logic rst_n,
  input  logic axi_aresetn,
  input  logic ref_rst_n,
  output logic core_clk,
  output logic axi_clk,
  output logic ref_clk_root,
  output logic core_rst_n,
  output logic axi_rst_n,
  output logic ref_rst_n_sync,
  output logic core_clk_out
);

  logic core_reset_source_n;

  // Select the scan clock in test mode
  clock_mux u_core_clock_mux (
    .clk0    (pll_clk_out),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  clock_mux u_axi_clock_mux (
    .clk0    (axi_aclk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (axi_clk)
  );

  clock_mux u_ref_clock_mux (
    .clk0    (ref_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (ref_clk_root)
  );

  assign core_clk_out = core_clk;

  // Hold the core in reset until the PLL locks. The lock joins the raw reset
  // ahead of the synchronizer, so that a loss of lock resets the core at once.
  // Test mode ignores the lock because the PLL is bypassed.
  assign core_reset_source_n = rst_n & (pll_lock | test_mode);

  // Synchronize each domain's reset
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_reset_source_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_n_in  (axi_aresetn),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_n)
  );

  reset_sync u_ref_reset_sync (
    .clk       (ref_clk_root),
    .rst_n_in  (ref_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ref_rst_n_sync)
  );

endmodule
