// SRAM wrapper, fakeram_256x128

module pmsc_sram_256x128 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]  addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         mbist_en,
  input  logic         mbist_ce,
  input  logic         mbist_we,
  input  logic [7:0]  mbist_addr,
  input  logic [127:0] mbist_wdata
);

  logic             macro_ce;
  logic             macro_clk;
  logic             macro_we;
  logic [7:0]      macro_addr;
  logic [127:0]     macro_wdata;

  // select the memory test side
  assign macro_ce    = mbist_en ? mbist_ce : ce;
  assign macro_addr  = mbist_en ? mbist_addr : addr;
  assign macro_wdata = mbist_en ? mbist_wdata : wdata;

  // Scan shift and capture never write the array, so that capture reads stay predictable.
  assign macro_we = (mbist_en ? mbist_we : we) & ~test_mode;

  // Stop the macro's clock in every cycle without an access, since its clock pin draws power on every edge.
  pmsc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
