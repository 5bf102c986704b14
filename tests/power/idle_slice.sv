// Idle slice for power

`timescale 1ns/1ps

module idle_slice;

  real period_ns = 1.176;
  int  settle_cycles = 200;
  int  window_cycles = 2000;
  int  ready_limit = 5000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  wire [7:0]  scan_out;
  wire        disp_credit;
  wire        cmd_fast_valid, cmd_slow_valid;
  wire [55:0] cmd_fast_data, cmd_slow_data;
  wire        stage_req, stage_req_two, sweep_done;
  wire        stat_ready, stat_idle, stat_illegal, stat_ecc_corr, stat_ecc_uncorr;
  wire        mbist_done;
  wire [3:0]  mbist_fail;

  // Every input but the clock and reset stays at its idle value, and the threshold at its reset value.
  pmsc_slice dut (
    .clk (clk), .rst_n (rst_n),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (8'd0), .scan_out (scan_out),
    .disp_valid (1'b0), .disp_sweep (1'b0), .disp_error (1'b0), .disp_write (1'b0),
    .disp_line (29'd0), .disp_tag (25'd0), .disp_region (4'd0), .disp_credit (disp_credit),
    .cmd_fast_valid (cmd_fast_valid), .cmd_fast_data (cmd_fast_data), .cmd_fast_credit (1'b0),
    .cmd_slow_valid (cmd_slow_valid), .cmd_slow_data (cmd_slow_data), .cmd_slow_credit (1'b0),
    .stage_req (stage_req), .stage_req_two (stage_req_two), .stage_gnt (1'b0),
    .stage_gnt_slot_a (2'd0), .stage_gnt_slot_b (2'd0), .stage_rd_done (4'd0),
    .meta_valid (1'b0), .meta_fetch (2'd0), .meta_beat (2'd0), .meta_data (128'd0),
    .sweep_done (sweep_done),
    .cfg_threshold (9'd16), .cfg_inject_arm (1'b0), .cfg_inject_mask (32'd0),
    .stat_ready (stat_ready), .stat_idle (stat_idle), .stat_illegal (stat_illegal),
    .stat_ecc_corr (stat_ecc_corr), .stat_ecc_uncorr (stat_ecc_uncorr),
    .mbist_quiesce (1'b0), .mbist_start (1'b0), .mbist_pattern (1'b0),
    .mbist_done (mbist_done), .mbist_fail (mbist_fail)
  );

  always #(period_ns / 2) clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    string vcd;
    real   start_ns;
    if (!$value$plusargs("vcd=%s", vcd)) vcd = "idle.vcd";
    void'($value$plusargs("window_cycles=%d", window_cycles));

    // reset for 16 cycles, released away from the edge
    repeat (16) @(posedge clk);
    #(period_ns / 4) rst_n = 1'b1;
    $display("idle: reset released at %0.3f ns", $realtime);

    // wait for ready and idle
    while (!(stat_ready === 1'b1 && stat_idle === 1'b1)) begin
      @(posedge clk);
      if (cycle > ready_limit) begin
        $display("idle: FAIL, stat_ready %b stat_idle %b after %0d cycles", stat_ready, stat_idle, cycle);
        $fatal(1);
      end
    end
    $display("idle: ready and idle at cycle %0d", cycle);
    repeat (settle_cycles) @(posedge clk);

    // dump a whole number of cycles, from a falling edge to a falling edge
    @(negedge clk);
    start_ns = $realtime;
    $dumpfile(vcd);
    $dumpvars(0, dut);
    repeat (window_cycles) @(negedge clk);
    $display("idle: window %0.3f ns to %0.3f ns, %0d cycles", start_ns, $realtime, window_cycles);
    if (stat_idle !== 1'b1 || cmd_fast_valid !== 1'b0 || cmd_slow_valid !== 1'b0 || stage_req !== 1'b0) begin
      $display("idle: FAIL, the slice left idle during the window");
      $fatal(1);
    end
    $display("idle: PASS");
    $finish;
  end

endmodule
