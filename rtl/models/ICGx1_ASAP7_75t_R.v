// Simulation model of ICGx1_ASAP7_75t_R

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open;

  // latch the enable while the clock is low
  always @(*) begin
    if (!CLK) open = ENA | SE;
  end

  assign GCLK = CLK & open;

endmodule
