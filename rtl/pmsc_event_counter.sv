// Saturating event counter

module pmsc_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  increment,
  output logic [31:0] count
);

  logic [32:0] sum;

  assign sum = {1'b0, count} + {30'd0, increment};

  // stop at all ones
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (sum[32]) begin
      count <= '1;
    end else begin
      count <= sum[31:0];
    end
  end

endmodule
