// Pandeiro-MSC top level

module pmsc_top
  import pmsc_pkg::*;
(
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // ingress
  input  logic         req_valid,
  input  logic [63:0]  req_header,
  output logic         req_ready,

  // AHB-Lite
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_irq,

  // commands
  output logic [3:0]   cmd_fast_valid,
  output logic [223:0] cmd_fast_data,
  input  logic [3:0]   cmd_fast_credit,
  output logic [3:0]   cmd_slow_valid,
  output logic [223:0] cmd_slow_data,
  input  logic [3:0]   cmd_slow_credit,

  // swap data, fast controller
  input  logic         swap_fast_rd_valid,
  input  logic [4:0]   swap_fast_rd_tag,
  input  logic [127:0] swap_fast_rd_data,
  output logic         swap_fast_rd_ready,
  output logic         swap_fast_wr_valid,
  output logic [1:0]   swap_fast_wr_tag,
  output logic [127:0] swap_fast_wr_data,
  input  logic         swap_fast_wr_ready,

  // swap data, slow controller
  input  logic         swap_slow_rd_valid,
  input  logic [4:0]   swap_slow_rd_tag,
  input  logic [127:0] swap_slow_rd_data,
  output logic         swap_slow_rd_ready,
  output logic         swap_slow_wr_valid,
  output logic [1:0]   swap_slow_wr_tag,
  output logic [127:0] swap_slow_wr_data,
  input  logic         swap_slow_wr_ready,

  // JTAG
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // scan
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
