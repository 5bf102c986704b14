// TAP updates and MBIST status

`timescale 1ns/1ps

module tb_tap_status;

  import pmsc_pkg::*;

  localparam real CLK_PERIOD      = 1.176;
  localparam real HCLK_PERIOD     = 2.5;
  localparam real FAST_TCK_PERIOD = 20.0;
  localparam real SLOW_TCK_PERIOD = 5000.0;
  localparam real TIME_LIMIT_NS   = 1000000.0;
  localparam int  RESET_CYCLES    = 16;
  localparam int  READY_LIMIT     = 2000;
  localparam int  RUN_LIMIT       = 20000;
  localparam int  SWEEP_LIMIT     = 150000;
  localparam int  STATUS_POLLS    = 100;
  localparam int  TAP_READS       = 100;
  localparam int  AHB_WAIT_LIMIT  = 16;
  localparam int  POLL_IDLE       = 8;
  localparam int  STOPPED_CYCLES  = 3000;
  localparam int  MODE_CMD_DELAY  = 300;
  localparam int  REGION_GROUPS   = 512;

  // clk cycles from the falling edge in Update-DR
  localparam int  QUIET_EARLIEST  = 3;
  localparam int  QUIET_LATEST    = 8;
  localparam int  RUN_SHORTEST    = 2500;
  localparam int  RUN_LONGEST     = 2700;

  localparam logic [31:0] REG_STATUS     = 32'h04;
  localparam logic [31:0] REG_MODE_CMD   = 32'h08;
  localparam logic [31:0] REG_THRESHOLD  = 32'h0C;
  localparam logic [31:0] REG_IRQ_STATUS = 32'h24;

  localparam logic [11:0] REGION          = 12'h2C5;
  localparam logic [31:0] MODE_CMD_VALUE  = {17'd0, POLICY_THRESHOLD, 1'b1, REGION};
  localparam logic [8:0]  THRESHOLD_VALUE = 9'd37;
  localparam logic [20:0] STATUS_PASS     = 21'h000001;
  localparam logic [20:0] STATUS_ALL_FAIL = 21'h1FFFFD;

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

  // The slow case changes the tck period between shifts, so it is a variable.
  real TCK_PERIOD = FAST_TCK_PERIOD;

  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         ahb_irq;

  wire         req_ready;
  wire [3:0]   cmd_fast_valid;
  wire [223:0] cmd_fast_data;
  wire [3:0]   cmd_fast_credit;
  wire [3:0]   cmd_slow_valid;
  wire [223:0] cmd_slow_data;
  wire [3:0]   cmd_slow_credit;
  wire         swap_fast_rd_valid;
  wire [4:0]   swap_fast_rd_tag;
  wire [127:0] swap_fast_rd_data;
  wire         swap_fast_rd_ready;
  wire         swap_fast_wr_valid;
  wire         swap_slow_rd_valid;
  wire [4:0]   swap_slow_rd_tag;
  wire [127:0] swap_slow_rd_data;
  wire         swap_slow_rd_ready;
  wire         swap_slow_wr_valid;

  // one master and one slave, so the bus's hready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  pmsc_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .req_valid          (1'b0),
    .req_header         (64'd0),
    .req_ready          (req_ready),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (3'd2),
    .ahb_hburst         (3'd0),
    .ahb_hprot          (4'b0011),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_irq            (ahb_irq),
    .cmd_fast_valid     (cmd_fast_valid),
    .cmd_fast_data      (cmd_fast_data),
    .cmd_fast_credit    (cmd_fast_credit),
    .cmd_slow_valid     (cmd_slow_valid),
    .cmd_slow_data      (cmd_slow_data),
    .cmd_slow_credit    (cmd_slow_credit),
    .swap_fast_rd_valid (swap_fast_rd_valid),
    .swap_fast_rd_tag   (swap_fast_rd_tag),
    .swap_fast_rd_data  (swap_fast_rd_data),
    .swap_fast_rd_ready (swap_fast_rd_ready),
    .swap_fast_wr_valid (swap_fast_wr_valid),
    .swap_fast_wr_tag   (),
    .swap_fast_wr_data  (),
    .swap_fast_wr_ready (1'b1),
    .swap_slow_rd_valid (swap_slow_rd_valid),
    .swap_slow_rd_tag   (swap_slow_rd_tag),
    .swap_slow_rd_data  (swap_slow_rd_data),
    .swap_slow_rd_ready (swap_slow_rd_ready),
    .swap_slow_wr_valid (swap_slow_wr_valid),
    .swap_slow_wr_tag   (),
    .swap_slow_wr_data  (),
    .swap_slow_wr_ready (1'b1),
    .tck                (tck),
    .trst_n             (trst_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           ()
  );

  // memory controllers for the sweep's metadata traffic
  tb_tap_memory #(.FAST(1'b1)) u_fast (
    .clk        (clk),
    .rst_n      (rst_n),
    .cmd_valid  (cmd_fast_valid),
    .cmd_data   (cmd_fast_data),
    .cmd_credit (cmd_fast_credit),
    .rd_valid   (swap_fast_rd_valid),
    .rd_tag     (swap_fast_rd_tag),
    .rd_data    (swap_fast_rd_data),
    .rd_ready   (swap_fast_rd_ready)
  );

  tb_tap_memory #(.FAST(1'b0)) u_slow (
    .clk        (clk),
    .rst_n      (rst_n),
    .cmd_valid  (cmd_slow_valid),
    .cmd_data   (cmd_slow_data),
    .cmd_credit (cmd_slow_credit),
    .rd_valid   (swap_slow_rd_valid),
    .rd_tag     (swap_slow_rd_tag),
    .rd_data    (swap_slow_rd_data),
    .rd_ready   (swap_slow_rd_ready)
  );

  `include "jtag_tasks.svh"

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  string case_name = "none";
  int    errors = 0;
  int    clk_cycles = 0;

  always @(posedge clk) begin
    clk_cycles++;
  end

  task automatic note(string text);
    $display("tap: %s: clk %6d  tck %5d  %s", case_name, clk_cycles, tck_cycles, text);
  endtask

  task automatic report_error(string text);
    $error("tap: %s: %s", case_name, text);
    errors++;
  endtask

  function automatic int cycles_since(real from, real to);
    return $rtoi((to - from) / CLK_PERIOD + 0.5);
  endfunction

  task automatic wait_until(real from, int cycles);
    while (cycles_since(from, $realtime) < cycles) begin
      @(posedge clk);
    end
  endtask

  // record every req_ready edge once it has first risen
  real ready_falls [$];
  real ready_rises [$];
  bit  ready_seen = 1'b0;

  always @(req_ready) begin
    if (ready_seen && req_ready === 1'b0) begin
      ready_falls.push_back($realtime);
    end else if (ready_seen && req_ready === 1'b1) begin
      ready_rises.push_back($realtime);
    end
    if (req_ready === 1'b1) begin
      ready_seen = 1'b1;
    end
  end

  // first edge of a list at or after a time, 0 if none yet
  function automatic real first_after(ref real times[$], input real from);
    foreach (times[i]) begin
      if (times[i] >= from) begin
        return times[i];
      end
    end
    return 0.0;
  endfunction

  // wait on clk for the first edge of a list at or after a time, for at most limit cycles
  task automatic wait_edge(ref real times[$], input real from, input int limit, output real found);
    while (first_after(times, from) == 0.0 && cycles_since(from, $realtime) < limit) begin
      @(posedge clk);
    end
    found = first_after(times, from);
  endtask

  // follow the commands of the sweep
  bit  watch_commands = 1'b0;
  int  commands_seen = 0;
  int  commands_in_run = 0;
  bit  region_cached [REGION_GROUPS];

  always @(posedge clk) begin
    logic [55:0] command;
    logic [20:0] group;
    for (int port = 0; port < 4; port++) begin
      if (watch_commands && (cmd_fast_valid[port] === 1'b1 || cmd_slow_valid[port] === 1'b1)) begin
        commands_seen++;
        if (req_ready !== 1'b1) begin
          commands_in_run++;
        end
      end
      command = cmd_fast_data[56 * port +: 56];
      if (watch_commands && cmd_fast_valid[port] === 1'b1 && command[55:53] == OP_META_WR) begin
        group = {command[50:36], command[35:32], command[52:51]};
        if (group[20:9] == REGION && command[ENT_MODE]) begin
          region_cached[group[8:0]] = 1'b1;
        end
      end
    end
  end

  // AHB-Lite master, one transfer at a time
  task automatic ahb_transfer(input logic write, input logic [31:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waits;
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? data : 32'd0;
    error = 1'b0;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < AHB_WAIT_LIMIT) begin
      error |= ahb_hresp !== 1'b0;
      waits++;
      @(negedge hclk);
    end
    error |= ahb_hresp !== 1'b0 || ahb_hreadyout !== 1'b1;
    read_data = ahb_hrdata;
  endtask

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] data);
    logic error;
    ahb_transfer(1'b0, address, 32'd0, data, error);
    if (error) begin
      report_error($sformatf("read of offset %02h got ERROR", address));
    end
  endtask

  task automatic ahb_write(input logic [31:0] address, input logic [31:0] data, output logic error);
    logic [31:0] ignored;
    ahb_transfer(1'b1, address, data, ignored, error);
  endtask

  // reset, wait for the post-reset clear and go to Run-Test/Idle
  task automatic reset_unit();
    logic [31:0] value;
    int          reads;
    note("resets low");
    jtag_idle(1);
    repeat (RESET_CYCLES) @(posedge clk);
    @(posedge hclk);
    hresetn = 1'b1;
    trst_n  = 1'b1;
    @(posedge clk);
    rst_n = 1'b1;
    note("resets released");

    while (req_ready !== 1'b1 && clk_cycles < READY_LIMIT) begin
      @(posedge clk);
    end
    reads = 0;
    value = '0;
    while (value !== 32'h1 && reads < STATUS_POLLS) begin
      ahb_read(REG_STATUS, value);
      reads++;
    end
    if (value !== 32'h1) begin
      report_error($sformatf("STATUS reads %h after the post-reset clear, expected 00000001", value));
    end
    note($sformatf("post-reset clear ended, req_ready %b, STATUS %h", req_ready, value));

    jtag_reset();
    note("TAP in Run-Test/Idle");
  endtask

  task automatic start_run(output real start);
    logic [63:0] scanned;
    jtag_instruction(IR_MBIST_CTRL);
    jtag_data(2, 64'b01, scanned);
    start = update_fall_time;
    note("MBIST_CTRL 01 shifted, TAP in Run-Test/Idle");
  endtask

  task automatic read_status(output logic [20:0] status);
    logic [63:0] scanned;
    jtag_data(21, 64'd0, scanned);
    status = scanned[20:0];
  endtask

  // one March C- run with tck running, polled until done
  task automatic polled_run(input logic [20:0] expected, input string label);
    logic [20:0] status;
    real         start;
    int          polls;
    start_run(start);
    jtag_instruction(IR_MBIST_STAT);
    polls  = 0;
    status = '0;
    while (status[0] !== 1'b1 && cycles_since(start, $realtime) < RUN_LIMIT) begin
      jtag_idle(POLL_IDLE);
      read_status(status);
      polls++;
    end
    note($sformatf("%s: MBIST_STATUS %06h after %0d polls", label, status, polls));
    if (status !== expected) begin
      report_error($sformatf("%s: MBIST_STATUS %06h, expected %06h", label, status, expected));
    end
  endtask

  // Check the req_ready edges of a run that started at START.
  task automatic check_run(real start, bit check_quiet, output real fall, output real rise);
    wait_edge(ready_falls, start, READY_LIMIT, fall);
    if (fall == 0.0) begin
      report_error($sformatf("req_ready did not fall within %0d clk cycles of the falling edge in Update-DR",
                             READY_LIMIT));
      rise = 0.0;
      return;
    end
    note($sformatf("req_ready low %0d clk cycles after the falling edge in Update-DR", cycles_since(start, fall)));
    if (check_quiet && (cycles_since(start, fall) < QUIET_EARLIEST || cycles_since(start, fall) > QUIET_LATEST)) begin
      report_error($sformatf("req_ready fell %0d clk cycles after the falling edge in Update-DR, expected %0d to %0d",
                             cycles_since(start, fall), QUIET_EARLIEST, QUIET_LATEST));
    end
    wait_edge(ready_rises, fall, RUN_LIMIT, rise);
    if (rise == 0.0) begin
      report_error($sformatf("req_ready still low %0d clk cycles into the run", RUN_LIMIT));
      return;
    end
    note($sformatf("req_ready high %0d clk cycles after the falling edge in Update-DR", cycles_since(start, rise)));
    if (cycles_since(start, rise) < RUN_SHORTEST || cycles_since(start, rise) > RUN_LONGEST) begin
      report_error($sformatf("the run ended %0d clk cycles after the falling edge in Update-DR, expected %0d to %0d",
                             cycles_since(start, rise), RUN_SHORTEST, RUN_LONGEST));
    end
  endtask

  // the start is taken at the falling edge in Update-DR with tck stopped there
  task automatic update_fall_case();
    logic [63:0] scanned;
    logic [20:0] status;
    real         start;
    real         fall;
    real         rise;
    int          edges;
    reset_unit();
    jtag_instruction(IR_MBIST_CTRL);
    jtag_shift_to_update(1'b0, 2, 64'b01, scanned);
    start = update_fall_time;
    edges = tck_cycles;
    note("MBIST_CTRL 01 shifted, tck stopped low in Update-DR after its falling edge");

    check_run(start, 1'b1, fall, rise);
    wait_until(start, STOPPED_CYCLES);
    if (rise != 0.0) begin
      wait_until(rise, STOPPED_CYCLES);
    end
    if (tck_cycles != edges) begin
      report_error("tck ran while it should have been stopped");
    end
    note($sformatf("%0d clk cycles with tck stopped", cycles_since(start, $realtime)));

    tck_cycle(1'b0, 1'b0, scanned[0]);
    jtag_instruction(IR_MBIST_STAT);
    read_status(status);
    note($sformatf("tck restarted, MBIST_STATUS %06h", status));
    if (status !== STATUS_PASS) begin
      report_error($sformatf("MBIST_STATUS %06h after the run, expected %06h", status, STATUS_PASS));
    end
  endtask

  // wait for the sweep of REGION and check its metadata writes
  task automatic check_sweep(real from);
    logic [31:0] value;
    int          cached;
    int          reads;
    value = '0;
    while (value[0] !== 1'b1 && cycles_since(from, $realtime) < SWEEP_LIMIT) begin
      repeat (40) @(posedge hclk);
      ahb_read(REG_IRQ_STATUS, value);
    end
    if (value[0] !== 1'b1) begin
      report_error($sformatf("IRQ_STATUS %h after %0d clk cycles, the sweep has not ended", value, SWEEP_LIMIT));
    end else begin
      note($sformatf("IRQ_STATUS %h, sweep ended within %0d clk cycles", value, cycles_since(from, $realtime)));
    end

    reads = 0;
    value = 32'h2;
    while (value[1] !== 1'b0 && reads < 10) begin
      ahb_read(REG_STATUS, value);
      reads++;
    end
    if (value[1] !== 1'b0) begin
      report_error($sformatf("STATUS %h after the sweep, SWEEP_BUSY still set", value));
    end

    cached = 0;
    foreach (region_cached[group]) begin
      cached += region_cached[group];
    end
    note($sformatf("%0d commands after the write, %0d of them with req_ready low, %0d groups of region %h written in cache mode",
                   commands_seen, commands_in_run, cached, REGION));
    if (commands_in_run != 0) begin
      report_error($sformatf("%0d commands left while req_ready was low", commands_in_run));
    end
    if (cached != REGION_GROUPS) begin
      report_error($sformatf("%0d of the %0d groups of region %h were written in cache mode", cached, REGION_GROUPS,
                             REGION));
    end
  endtask

  // A MODE_CMD write during a run is taken, and its sweep follows the run.
  task automatic mode_cmd_case();
    logic [31:0] value;
    logic        error;
    real         start;
    real         fall;
    real         rise;
    reset_unit();
    start_run(start);
    wait_edge(ready_falls, start, READY_LIMIT, fall);
    wait_until(start, MODE_CMD_DELAY);
    if (req_ready !== 1'b0) begin
      report_error($sformatf("req_ready is %b %0d clk cycles after the start, so no run is under way",
                             req_ready, MODE_CMD_DELAY));
    end

    ahb_read(REG_STATUS, value);
    note($sformatf("STATUS %h during the run", value));
    if (value[0] !== 1'b1) begin
      report_error($sformatf("STATUS %h during the run, CORE_READY is not set", value));
    end

    watch_commands = 1'b1;
    ahb_write(REG_MODE_CMD, MODE_CMD_VALUE, error);
    note($sformatf("MODE_CMD %h written with hprot 0011, response %s", MODE_CMD_VALUE, error ? "ERROR" : "OKAY"));
    if (error) begin
      report_error("the MODE_CMD write during the run got ERROR");
    end
    ahb_read(REG_STATUS, value);
    note($sformatf("STATUS %h after the write", value));
    if (value[1:0] !== 2'b11) begin
      report_error($sformatf("STATUS %h after the MODE_CMD write, expected CORE_READY and SWEEP_BUSY set", value));
    end

    ahb_write(REG_THRESHOLD, {23'd0, THRESHOLD_VALUE}, error);
    ahb_read(REG_THRESHOLD, value);
    note($sformatf("THRESHOLD %0d written, response %s, reads %0d", THRESHOLD_VALUE, error ? "ERROR" : "OKAY", value));
    if (error) begin
      report_error("the THRESHOLD write during the run got ERROR");
    end
    if (value !== {23'd0, THRESHOLD_VALUE}) begin
      report_error($sformatf("THRESHOLD reads %0d, expected %0d", value, THRESHOLD_VALUE));
    end
    if (req_ready !== 1'b0) begin
      report_error("the run ended before the register accesses, so they were not made during it");
    end

    // the run ends, then the sweep runs
    wait_edge(ready_rises, start, RUN_LIMIT, rise);
    if (rise == 0.0) begin
      report_error($sformatf("req_ready still low %0d clk cycles after the start", RUN_LIMIT));
      return;
    end
    note($sformatf("req_ready high %0d clk cycles after the falling edge in Update-DR", cycles_since(start, rise)));
    ahb_read(REG_STATUS, value);
    note($sformatf("STATUS %h after the run", value));
    if (value[1] !== 1'b1) begin
      report_error($sformatf("STATUS %h after the run, SWEEP_BUSY is not set", value));
    end

    check_sweep(rise);
  endtask

  // The same write and sweep with no run, to show that the sweep is seen at all
  task automatic mode_cmd_idle_case();
    logic [31:0] value;
    logic        error;
    real         written;
    reset_unit();
    watch_commands = 1'b1;
    ahb_write(REG_MODE_CMD, MODE_CMD_VALUE, error);
    written = $realtime;
    note($sformatf("MODE_CMD %h written with hprot 0011, response %s", MODE_CMD_VALUE, error ? "ERROR" : "OKAY"));
    if (error) begin
      report_error("the MODE_CMD write got ERROR");
    end
    ahb_read(REG_STATUS, value);
    note($sformatf("STATUS %h after the write", value));
    if (value[1:0] !== 2'b11) begin
      report_error($sformatf("STATUS %h after the MODE_CMD write, expected CORE_READY and SWEEP_BUSY set", value));
    end
    check_sweep(written);
  endtask

  // A failing run must read as failing after tck was stopped through it.
  task automatic fail_status_case();
    logic [20:0] status;
    real         start;
    real         fall;
    real         rise;
    reset_unit();
    polled_run(STATUS_PASS, "first run");

    test_mode = 1'b1;
    note("test_mode high");
    start_run(start);
    note("tck stopped low in Run-Test/Idle");
    check_run(start, 1'b0, fall, rise);
    repeat (STOPPED_CYCLES) @(posedge clk);
    test_mode = 1'b0;
    note($sformatf("test_mode low after %0d more clk cycles with tck stopped", STOPPED_CYCLES));

    jtag_instruction(IR_MBIST_STAT);
    for (int read = 0; read < 2; read++) begin
      read_status(status);
      note($sformatf("tck restarted, MBIST_STATUS %06h", status));
      if (status !== STATUS_ALL_FAIL) begin
        report_error($sformatf("MBIST_STATUS %06h after the run with test_mode high, expected %06h", status,
                               STATUS_ALL_FAIL));
      end
    end
  endtask

  // Done must show after a trst_n pulse during a run with tck stopped.
  task automatic trst_case(int pulse_cycle, real pulse_ns, int reads);
    logic [20:0] status;
    real         start;
    real         fall;
    real         rise;
    int          wrong;
    reset_unit();
    polled_run(STATUS_PASS, "first run");

    start_run(start);
    note("tck stopped low in Run-Test/Idle");
    wait_until(start, pulse_cycle);
    #(CLK_PERIOD / 4);
    if (req_ready !== 1'b0) begin
      report_error($sformatf("req_ready is %b %0d clk cycles after the start, so no run is under way", req_ready,
                             pulse_cycle));
    end
    trst_n = 1'b0;
    #(pulse_ns);
    trst_n = 1'b1;
    note($sformatf("trst_n low for %.1f ns, %0d clk cycles into the run", pulse_ns, pulse_cycle));

    wait_edge(ready_rises, start, RUN_LIMIT, rise);
    if (rise == 0.0) begin
      report_error($sformatf("req_ready still low %0d clk cycles after the start", RUN_LIMIT));
    end else begin
      note($sformatf("req_ready high %0d clk cycles after the falling edge in Update-DR", cycles_since(start, rise)));
    end
    repeat (STOPPED_CYCLES) @(posedge clk);

    jtag_reset();
    jtag_instruction(IR_MBIST_STAT);
    wrong = 0;
    for (int read = 0; read < reads; read++) begin
      read_status(status);
      if (status !== STATUS_PASS) begin
        if (wrong < 5) begin
          note($sformatf("read %0d: MBIST_STATUS %06h", read, status));
        end
        wrong++;
      end
    end
    note($sformatf("tck restarted, MBIST_STATUS read %0d times, %0d of them not %06h", reads, wrong, STATUS_PASS));
    if (wrong != 0) begin
      report_error($sformatf("MBIST_STATUS was not %06h in %0d of %0d reads after the trst_n pulse", STATUS_PASS, wrong,
                             reads));
    end
  endtask

  // The status after a run with tck at 200 kHz must be the run's own.
  task automatic slow_tck_case();
    logic [63:0] scanned;
    logic [20:0] status;
    real         start;
    real         rise;
    int          edges;
    reset_unit();
    polled_run(STATUS_PASS, "first run");
    test_mode = 1'b1;
    note("test_mode high");
    polled_run(STATUS_ALL_FAIL, "run with test_mode high");
    test_mode = 1'b0;
    note("test_mode low");

    jtag_instruction(IR_MBIST_CTRL);
    jtag_shift_to_update(1'b0, 2, 64'b01, scanned);
    start = update_fall_time;
    TCK_PERIOD = SLOW_TCK_PERIOD;
    edges = tck_cycles;
    note($sformatf("MBIST_CTRL 01 shifted, tck period %.0f ns from the falling edge in Update-DR", TCK_PERIOD));
    tck_cycle(1'b0, 1'b0, scanned[0]);
    while (first_after(ready_rises, start) == 0.0 && cycles_since(start, $realtime) < RUN_LIMIT) begin
      jtag_idle(1);
    end
    jtag_idle(1);
    TCK_PERIOD = FAST_TCK_PERIOD;
    rise = first_after(ready_rises, start);
    if (rise == 0.0) begin
      report_error($sformatf("req_ready did not return within %0d clk cycles of the start", RUN_LIMIT));
    end else begin
      note($sformatf("req_ready high %0d clk cycles after the falling edge in Update-DR, %0d slow tck cycles",
                     cycles_since(start, rise), tck_cycles - edges));
    end

    jtag_instruction(IR_MBIST_STAT);
    for (int read = 0; read < 2; read++) begin
      read_status(status);
      note($sformatf("tck at %.0f ns again, MBIST_STATUS %06h", TCK_PERIOD, status));
      if (status !== STATUS_PASS) begin
        report_error($sformatf("MBIST_STATUS %06h after the good run with slow tck, expected %06h", status,
                               STATUS_PASS));
      end
    end
  endtask

  initial begin
    #(TIME_LIMIT_NS);
    $display("tap: %s FAIL, time-out at %.0f ns", case_name, TIME_LIMIT_NS);
    $fatal(1, "tap: time-out");
  end

  initial begin
    int  pulse_cycle;
    real pulse_ns;
    int  reads;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "none";
    end
    if (!$value$plusargs("trst_cycle=%d", pulse_cycle)) begin
      pulse_cycle = 300;
    end
    if (!$value$plusargs("trst_ns=%f", pulse_ns)) begin
      pulse_ns = 3.0;
    end
    if (!$value$plusargs("status_reads=%d", reads)) begin
      reads = TAP_READS;
    end

    case (case_name)
      "update_fall":   update_fall_case();
      "mode_cmd_idle": mode_cmd_idle_case();
      "mode_cmd":      mode_cmd_case();
      "fail_status":   fail_status_case();
      "trst":          trst_case(pulse_cycle, pulse_ns, reads);
      "slow_tck":      slow_tck_case();
      default:         report_error($sformatf("no case named %s", case_name));
    endcase

    if (tdo_unknown != 0) begin
      report_error($sformatf("%0d unknown tdo bits while shifting", tdo_unknown));
    end
    $display("tap: %s %s, %0d errors", case_name, errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

endmodule

// Memory controller for the sweep: every command frees its credit a cycle
// later, and META_RD and SEG_RD return their beats in order.
module tb_tap_memory
  import pmsc_pkg::*;
#(
  parameter bit FAST = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   cmd_valid,
  input  logic [223:0] cmd_data,
  output logic [3:0]   cmd_credit,
  output logic         rd_valid,
  output logic [4:0]   rd_tag,
  output logic [127:0] rd_data,
  input  logic         rd_ready
);

  logic [55:0]  queue [4][$];
  logic [132:0] beats [$];
  logic [31:0]  meta [logic [20:0]];

  initial begin
    cmd_credit = '0;
    rd_valid   = 1'b0;
    rd_tag     = '0;
    rd_data    = '0;
  end

  always @(posedge clk) begin
    logic [55:0]  command;
    logic [127:0] beat;
    if (rst_n !== 1'b1) begin
      for (int port = 0; port < 4; port++) begin
        queue[port].delete();
      end
      beats.delete();
      meta.delete();
      cmd_credit <= '0;
      rd_valid   <= 1'b0;
    end else begin
      if (rd_valid && rd_ready === 1'b1) begin
        void'(beats.pop_front());
      end

      for (int port = 0; port < 4; port++) begin
        if (cmd_valid[port] === 1'b1) begin
          queue[port].push_back(cmd_data[56 * port +: 56]);
        end
      end

      // serve one command of each port
      for (int port = 0; port < 4; port++) begin
        cmd_credit[port] <= 1'b0;
        if (queue[port].size() != 0) begin
          command = queue[port].pop_front();
          cmd_credit[port] <= 1'b1;
          case (command[55:53])
            OP_META_RD: begin
              for (int index = 0; index < META_BEATS; index++) begin
                for (int lane = 0; lane < 4; lane++) begin
                  beat[32 * lane +: 32] = meta.exists({command[52:36], 4'(4 * index + lane)})
                                        ? meta[{command[52:36], 4'(4 * index + lane)}] : 32'd0;
                end
                beats.push_back({command[29:25], beat});
              end
            end
            OP_META_WR: begin
              if (FAST) begin
                meta[{command[52:36], command[35:32]}] = command[31:0];
              end
            end
            OP_SEG_RD: begin
              for (int index = 0; index < SEGMENT_BEATS; index++) begin
                beats.push_back({command[29:25], 128'd0});
              end
            end
            default: begin
            end
          endcase
        end
      end

      rd_valid <= beats.size() != 0;
      if (beats.size() != 0) begin
        {rd_tag, rd_data} <= beats[0];
      end
    end
  end

endmodule
