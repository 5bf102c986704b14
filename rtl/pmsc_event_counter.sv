// Saturating event counter

module pmsc_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  increment,
  output logic [31:0] count
);

  logic [32:0] sum;
  logic        count_clk;

  assign sum = {1'b0, count} + {30'd0, increment};

  // The count keeps its value without an increment, so its clock runs only
  // on an increment and in reset.
  pmsc_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (~rst_n | (increment != '0)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // stop at all ones
  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (sum[32]) begin
      count <= '1;
    end else begin
      count <= sum[31:0];
    end
  end

endmodule
