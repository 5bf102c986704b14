// Memory test of one slice

`timescale 1ns/1ps

module tb_mbist_slice;

  localparam real CLK_PERIOD   = 1.176;
  localparam int  RESET_CYCLES = 16;
  localparam int  READY_LIMIT  = 2000;
  localparam int  RUN_LIMIT    = 20000;
  localparam int  IDLE_CYCLES  = 4;
  localparam int  TEST_CYCLES  = 2000;
  localparam int  SHIFT_CYCLES = 100;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic       mbist_quiesce = 1'b0;
  logic       mbist_start = 1'b0;
  logic       mbist_pattern = 1'b0;
  wire        mbist_done;
  wire  [3:0] mbist_fail;
  wire        stat_ready;
  wire        stat_idle;

  // The dispatch, staging, metadata and configuration inputs are idle, as the top holds them
  // with no traffic, and the credit inputs are low, as at the top's ports.
  pmsc_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (),
    .disp_valid       (1'b0),
    .disp_sweep       (1'b0),
    .disp_error       (1'b0),
    .disp_write       (1'b0),
    .disp_line        (29'd0),
    .disp_tag         (25'd0),
    .disp_region      (4'd0),
    .disp_credit      (),
    .cmd_fast_valid   (),
    .cmd_fast_data    (),
    .cmd_fast_credit  (1'b0),
    .cmd_slow_valid   (),
    .cmd_slow_data    (),
    .cmd_slow_credit  (1'b0),
    .stage_req        (),
    .stage_req_two    (),
    .stage_gnt        (1'b0),
    .stage_gnt_slot_a (2'd0),
    .stage_gnt_slot_b (2'd0),
    .stage_rd_done    (4'd0),
    .meta_valid       (1'b0),
    .meta_fetch       (2'd0),
    .meta_beat        (2'd0),
    .meta_data        (128'd0),
    .sweep_done       (),
    .cfg_threshold    (9'd0),
    .cfg_inject_arm   (1'b0),
    .cfg_inject_mask  (32'd0),
    .stat_ready       (stat_ready),
    .stat_idle        (stat_idle),
    .stat_illegal     (),
    .stat_ecc_corr    (),
    .stat_ecc_uncorr  (),
    .mbist_quiesce    (mbist_quiesce),
    .mbist_start      (mbist_start),
    .mbist_pattern    (mbist_pattern),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail)
  );

  `include "mbist_case.svh"

  `include "mbist_macros.svh"

  always #(CLK_PERIOD / 2) clk = ~clk;

  int clk_cycles = 0;

  always @(posedge clk) begin
    clk_cycles++;
  end

  task automatic note(string text);
    $display("mbist: clk %6d  %s", clk_cycles, text);
  endtask

  function automatic logic [255:0] pattern_word(int address, int address_bits);
    for (int i = 0; i < 256; i++) begin
      pattern_word[i] = address[i % address_bits] ^ (i % 2 == 0);
    end
  endfunction

  // The top's controller drives these ports from its flops, so change them after the clock edge.
  task automatic drive_after_edge();
    @(posedge clk);
    #(CLK_PERIOD / 4);
  endtask

  // run the engine as the top's controller does and return its fail bits and cycle count
  task automatic run_engine(input logic pattern, output logic [3:0] fail, output int cycles,
                            output bit finished);
    int idle_count;
    int start_cycle;
    drive_after_edge();
    mbist_quiesce = 1'b1;
    mbist_pattern = pattern;
    start_cycle   = clk_cycles;
    note($sformatf("mbist_quiesce high, pattern %b", pattern));

    // wait for four idle cycles in a row
    idle_count = 0;
    while (idle_count < IDLE_CYCLES && clk_cycles - start_cycle < RUN_LIMIT) begin
      drive_after_edge();
      idle_count = stat_idle === 1'b1 ? idle_count + 1 : 0;
    end
    mbist_start = 1'b1;
    drive_after_edge();
    mbist_start = 1'b0;
    note("mbist_start pulsed");

    // the engine has started once done has fallen
    while (mbist_done !== 1'b0 && clk_cycles - start_cycle < RUN_LIMIT) begin
      drive_after_edge();
    end
    while (mbist_done !== 1'b1 && clk_cycles - start_cycle < RUN_LIMIT) begin
      drive_after_edge();
    end
    finished = mbist_done === 1'b1;
    fail     = mbist_fail;
    cycles   = clk_cycles - start_cycle;
    mbist_quiesce = 1'b0;
    note($sformatf("mbist_done %b, mbist_fail %b, %0d cycles from mbist_quiesce", mbist_done, fail, cycles));
  endtask

  initial begin
    logic [3:0] fail;
    int         cycles;
    bit         finished;
    int         errors;
    int         bad_words;
    int         words;
    logic [3:0] first_fail;

    // reset with the clock running
    note("rst_n low");
    repeat (RESET_CYCLES) drive_after_edge();
    rst_n = 1'b1;
    note("rst_n released");

    // wait for the post-reset clear of the ways
    while (stat_ready !== 1'b1 && clk_cycles < READY_LIMIT) begin
      drive_after_edge();
    end
    if (stat_ready !== 1'b1) begin
      $fatal(1, "mbist: stat_ready still %b after %0d cycles", stat_ready, clk_cycles);
    end
    note("stat_ready high, the clear has ended");

    // March C-
    errors = 0;
    run_engine(1'b0, fail, cycles, finished);
    first_fail = fail;
    if (!finished) begin
      $error("mbist: no done after %0d cycles", RUN_LIMIT);
      errors++;
    end
    for (int way = 0; way < 4; way++) begin
      if (fail[way] !== EXPECTED_FAIL[way]) begin
        $error("mbist: fail bit of way %0d is %b, expected %b", way, fail[way], EXPECTED_FAIL[way]);
        errors++;
      end
    end
    $display("mbist: March C- took %0d clk cycles from mbist_quiesce to mbist_done", cycles);

    // load the address-derived pattern for scan
    run_engine(1'b1, fail, cycles, finished);
    if (!finished || fail !== 4'b0000) begin
      $error("mbist: pattern load ended with done %b and fail %b", finished, fail);
      errors++;
    end
    $display("mbist: pattern load took %0d clk cycles from mbist_quiesce to mbist_done", cycles);

    // shift and capture in test mode
    test_mode = 1'b1;
    note("test_mode high");
    for (int cycle = 0; cycle < TEST_CYCLES; cycle++) begin
      @(negedge clk);
      scan_en = (cycle % SHIFT_CYCLES) < SHIFT_CYCLES - 2;
      scan_in = 8'($urandom);
    end
    @(negedge clk);
    scan_en = 1'b0;
    note($sformatf("%0d test-mode cycles run, shift and capture", TEST_CYCLES));

    // every way must still hold the pattern
    check_pattern(bad_words, words);
    $display("mbist: pattern in %0d words of %0d macros, %0d differ", words, MACROS, bad_words);
    if (bad_words != 0) begin
      $error("mbist: %0d words lost the pattern in test mode", bad_words);
      errors++;
    end

    $display("mbist: %s with mbist_fail %b after March C-, expected %b",
             errors == 0 ? "PASS" : "FAIL", first_fail, EXPECTED_FAIL);
    $finish;
  end

endmodule
