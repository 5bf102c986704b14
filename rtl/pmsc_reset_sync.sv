// Reset synchronizer

module pmsc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // sample the raw reset
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Scan drives the reset straight from its port.
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
