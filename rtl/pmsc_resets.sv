// Reset distribution

module pmsc_resets (
  input  logic clk,
  input  logic hclk,
  input  logic tck,
  input  logic rst_n,
  input  logic hresetn,
  input  logic trst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic core_h_rst_n,
  output logic core_t_rst_n,
  output logic h_rst_n,
  output logic t_rst_n
);

  logic hclk_core_rst_n;
  logic tck_core_rst_n;

  // synchronize the core resets
  pmsc_reset_sync u_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  pmsc_reset_sync u_core_h (
    .clk       (clk),
    .rst_n_in  (rst_n & hresetn),
    .test_mode (test_mode),
    .rst_n_out (core_h_rst_n)
  );

  pmsc_reset_sync u_core_t (
    .clk       (clk),
    .rst_n_in  (rst_n & trst_n),
    .test_mode (test_mode),
    .rst_n_out (core_t_rst_n)
  );

  // Only rst_n is synchronized into hclk. hresetn is already released on an
  // hclk edge, and passing it straight through lets the port take a transfer
  // in the first cycle after its release.
  pmsc_reset_sync u_hclk (
    .clk       (hclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (hclk_core_rst_n)
  );

  assign h_rst_n = hresetn & hclk_core_rst_n;

  // The TAP resets asynchronously, so rst_n also takes effect at once, even
  // with tck stopped, and only its release waits for tck. trst_n passes as it
  // is, as IEEE 1149.1 asks.
  pmsc_reset_sync u_tck (
    .clk       (tck),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (tck_core_rst_n)
  );

  assign t_rst_n = trst_n & rst_n & tck_core_rst_n;

endmodule
