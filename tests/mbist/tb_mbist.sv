// Memory test through the TAP

`timescale 1ns/1ps

module tb_mbist;

  import pmsc_pkg::*;

  localparam real CLK_PERIOD   = 1.176;
  localparam real HCLK_PERIOD  = 2.5;
  localparam real TCK_PERIOD   = 20.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  READY_LIMIT  = 2000;
  localparam int  RUN_LIMIT    = 20000;
  localparam int  POLL_IDLE    = 8;
  localparam int  STATUS_WAIT  = 40;
  localparam int  TEST_CYCLES  = 2000;
  localparam int  SHIFT_CYCLES = 100;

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

  `include "mbist_case.svh"

  `include "mbist_macros.svh"

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  int  clk_cycles = 0;
  real start_time = 0.0;

  always @(posedge clk) begin
    clk_cycles++;
  end

  task automatic note(string text);
    $display("mbist: clk %6d  tck %4d  %s", clk_cycles, tck_cycles, text);
  endtask

  function automatic string macro_name(int index);
    if (index < 18) begin
      return $sformatf("slice %0d way %0d", (index - 2) / 4, (index - 2) % 4);
    end
    if (index == 18) begin
      return "mode table";
    end
    return $sformatf("staging %0d", index - 19);
  endfunction

  function automatic logic [255:0] pattern_word(int address, int address_bits);
    for (int i = 0; i < 256; i++) begin
      pattern_word[i] = address[i % address_bits] ^ (i % 2 == 0);
    end
  endfunction

  function automatic int cycles_since_start(real time_ns);
    return $rtoi((time_ns - start_time) / CLK_PERIOD + 0.5);
  endfunction

  // follow req_ready through each run
  int  run_index = 0;
  real quiet_times [2];
  real ready_times [2];

  initial begin
    wait (req_ready === 1'b1);
    for (int i = 0; i < 2; i++) begin
      @(negedge req_ready);
      quiet_times[i] = $realtime;
      note("req_ready low, the unit is quiesced");
      @(posedge req_ready);
      ready_times[i] = $realtime;
      note("req_ready high again, the run has ended");
    end
  end

  initial begin
    logic [63:0] scanned;
    logic [20:0] status;
    int          polls;
    int          errors;
    logic [20:0] first_status;
    int          bad_words;
    int          words;

    // reset everything with the clocks running
    note("resets low");
    jtag_idle(1);
    repeat (RESET_CYCLES) @(posedge clk);
    @(posedge hclk);
    hresetn = 1'b1;
    trst_n  = 1'b1;
    @(posedge clk);
    rst_n = 1'b1;
    note("resets released");

    // wait for the post-reset clear of the ways
    while (req_ready !== 1'b1 && clk_cycles < READY_LIMIT) begin
      @(posedge clk);
    end
    if (req_ready !== 1'b1) begin
      $fatal(1, "mbist: req_ready still %b after %0d cycles", req_ready, clk_cycles);
    end
    note("req_ready high, CORE_READY is set");

    // request March C- through MBIST_CTRL
    jtag_reset();
    note("TAP in Run-Test/Idle");
    jtag_instruction(IR_MBIST_CTRL);
    note("IR MBIST_CTRL (1000)");
    jtag_data(2, 64'b01, scanned);
    start_time = update_fall_time;
    note("DR 01 shifted, start requested at the falling edge in Update-DR");

    // poll MBIST_STATUS until done
    jtag_instruction(IR_MBIST_STAT);
    note("IR MBIST_STATUS (1001)");
    polls  = 0;
    status = '0;
    while (!status[0] && cycles_since_start($realtime) < RUN_LIMIT) begin
      jtag_idle(POLL_IDLE);
      jtag_data(21, 64'd0, scanned);
      status = scanned[20:0];
      polls++;
    end
    note($sformatf("MBIST_STATUS %06h after %0d polls", status, polls));
    first_status = status;

    // compare every bit
    errors = 0;
    if (!status[0]) begin
      $error("mbist: no done after %0d cycles", RUN_LIMIT);
      errors++;
    end
    if (status[1]) begin
      $error("mbist: the start was refused");
      errors++;
    end
    for (int i = 2; i < 21; i++) begin
      if (status[i]) begin
        note($sformatf("fail bit %0d set: %s", i, macro_name(i)));
      end
      if (status[i] !== EXPECTED_STATUS[i]) begin
        $error("mbist: fail bit %0d (%s) is %b, expected %b", i, macro_name(i), status[i], EXPECTED_STATUS[i]);
        errors++;
      end
    end
    jtag_idle(4);
    if (ready_times[0] == 0.0 || req_ready !== 1'b1) begin
      $error("mbist: req_ready did not return after the run");
      errors++;
    end
    $display("mbist: March C- from the falling edge in Update-DR, req_ready low after %0d clk cycles and high again after %0d, done read after %0d",
             cycles_since_start(quiet_times[0]), cycles_since_start(ready_times[0]), cycles_since_start($realtime));
    $display("mbist: %0d tck cycles from the start of the bench to the March C- result", tck_cycles);

    // load the address-derived pattern for scan
    jtag_instruction(IR_MBIST_CTRL);
    note("IR MBIST_CTRL (1000)");
    jtag_data(2, 64'b11, scanned);
    start_time = update_fall_time;
    note("DR 11 shifted, pattern load requested at the falling edge in Update-DR");
    while (ready_times[1] == 0.0 && cycles_since_start($realtime) < RUN_LIMIT) begin
      jtag_idle(POLL_IDLE);
    end

    // Done stays set from the March C- run, so let the end word reach the TAP before the read.
    jtag_idle(STATUS_WAIT);
    jtag_instruction(IR_MBIST_STAT);
    jtag_data(21, 64'd0, scanned);
    status = scanned[20:0];
    note($sformatf("MBIST_STATUS %06h after the pattern load", status));
    if (ready_times[1] == 0.0) begin
      $error("mbist: the pattern load did not end within %0d cycles", RUN_LIMIT);
      errors++;
    end
    if (status !== 21'h000001) begin
      $error("mbist: MBIST_STATUS %06h after the pattern load, expected 000001", status);
      errors++;
    end
    $display("mbist: pattern load from the falling edge in Update-DR, req_ready low after %0d clk cycles and high again after %0d",
             cycles_since_start(quiet_times[1]), cycles_since_start(ready_times[1]));

    // shift and capture in test mode with the TAP held in reset
    trst_n    = 1'b0;
    test_mode = 1'b1;
    note("test_mode high, trst_n low");
    for (int cycle = 0; cycle < TEST_CYCLES; cycle++) begin
      @(negedge clk);
      scan_en = (cycle % SHIFT_CYCLES) < SHIFT_CYCLES - 2;
      scan_in = 8'($urandom);
    end
    @(negedge clk);
    scan_en = 1'b0;
    note($sformatf("%0d test-mode cycles run, shift and capture", TEST_CYCLES));

    // every macro must still hold the pattern
    check_pattern(bad_words, words);
    $display("mbist: pattern in %0d words of %0d macros, %0d differ", words, MACROS, bad_words);
    if (bad_words != 0) begin
      $error("mbist: %0d words lost the pattern in test mode", bad_words);
      errors++;
    end

    $display("mbist: %s with MBIST_STATUS %06h after March C-, expected %06h, %0d unknown tdo bits",
             errors == 0 && tdo_unknown == 0 ? "PASS" : "FAIL", first_status, EXPECTED_STATUS, tdo_unknown);
    if (tdo_unknown != 0) begin
      $error("mbist: tdo was unknown while shifting");
    end
    $finish;
  end

endmodule
