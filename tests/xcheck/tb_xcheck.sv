// Unknown-output check after reset

`timescale 1ns/1ps

module tb_xcheck;

  import pmsc_pkg::*;

  localparam real CLK_PERIOD  = 1.176;
  localparam real HCLK_PERIOD = 2.5;
  localparam real TCK_PERIOD  = 20.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  CHECK_CYCLES = 3000;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire  tdo;

  wire         req_ready;
  wire [3:0]   cmd_fast_valid;
  wire [3:0]   cmd_slow_valid;
  wire         swap_fast_rd_ready;
  wire         swap_fast_wr_valid;
  wire         swap_slow_rd_ready;
  wire         swap_slow_wr_valid;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         ahb_irq;

  `include "pmsc_top_instance.svh"

  `include "jtag_tasks.svh"

`ifdef XCHECK_GATES
  `include "xcheck_gates.svh"
`endif

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // watch the control outputs from the end of reset on
  logic checking = 1'b0;
  int   clk_cycles = 0;
  int   unknown_cycles = 0;
  int   reported = 0;

  wire [17:0] controls = {req_ready, cmd_fast_valid, cmd_slow_valid, swap_fast_rd_ready,
                          swap_fast_wr_valid, swap_slow_rd_ready, swap_slow_wr_valid,
                          ahb_hreadyout, ahb_hresp, ahb_irq};

  always @(negedge clk) begin
    if (checking) begin
      clk_cycles++;
      if ($isunknown(controls)) begin
        unknown_cycles++;
        if (reported < 10) begin
          reported++;
          $display("xcheck: UNKNOWN at clk cycle %0d: req_ready %b cmd_fast_valid %b cmd_slow_valid %b",
                   clk_cycles, req_ready, cmd_fast_valid, cmd_slow_valid);
          $display("xcheck:   swap rd_ready %b %b, wr_valid %b %b, hreadyout %b hresp %b irq %b",
                   swap_fast_rd_ready, swap_slow_rd_ready, swap_fast_wr_valid, swap_slow_wr_valid,
                   ahb_hreadyout, ahb_hresp, ahb_irq);
        end
      end
    end
  end

  initial begin
    logic [63:0] idcode;
    logic [63:0] status;

    // hold every reset with the clocks running
    $display("xcheck: resets low for %0d clk cycles", RESET_CYCLES);
    fork
      jtag_idle(2);
      repeat (RESET_CYCLES) @(posedge clk);
    join
    @(posedge hclk);
    hresetn = 1'b1;
    trst_n  = 1'b1;
    @(posedge clk);
    rst_n    = 1'b1;
    checking = 1'b1;
    $display("xcheck: resets released, checking %0d control outputs", $bits(controls));
`ifdef XCHECK_GATES
    fork
      begin
        repeat (GATE_SETTLE_CYCLES) @(posedge clk);
        #0.1 report_gates("reset");
      end
    join_none
`endif

    // shift the TAP's registers while the core comes out of reset
    jtag_reset();
    jtag_data(32, 64'd0, idcode);
    $display("xcheck: IDCODE %h", idcode[31:0]);
    if (idcode[31:0] !== IDCODE_VALUE) begin
      $error("xcheck: IDCODE %h, expected %h", idcode[31:0], IDCODE_VALUE);
    end
    jtag_instruction(IR_MBIST_STAT);
    jtag_data(21, 64'd0, status);
    $display("xcheck: MBIST_STATUS %h", status[20:0]);
    jtag_instruction(IR_BYPASS);
    jtag_data(8, 64'hA5, status);

    while (clk_cycles < CHECK_CYCLES) begin
      @(negedge clk);
    end
`ifdef XCHECK_GATES
    report_gates("end");
`endif
    $display("xcheck: %0d clk cycles checked, %0d with an unknown control output, %0d unknown tdo bits",
             clk_cycles, unknown_cycles, tdo_unknown);
    if (unknown_cycles != 0 || tdo_unknown != 0) begin
      $error("xcheck: FAIL");
    end else begin
      $display("xcheck: PASS");
    end
    $finish;
  end

endmodule
