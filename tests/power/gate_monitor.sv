// Clock gate enable monitor

module pmsc_gate_monitor (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  longint unsigned edges = 0;
  longint unsigned enabled = 0;
  longint unsigned test_enabled = 0;

  // count the enable as the gate's latch holds it at each rising edge
  always @(posedge clk) begin
    edges <= edges + 1;
    if (enable === 1'b1) enabled <= enabled + 1;
    if (test_enable === 1'b1) test_enabled <= test_enabled + 1;
  end

  final $display("GATE %m edges %0d enable %0d test_enable %0d", edges, enabled, test_enabled);

endmodule

bind pmsc_clock_gate pmsc_gate_monitor u_gate_monitor (
  .clk (clk),
  .enable (enable),
  .test_enable (test_enable)
);
