// Scan shift testbench

`timescale 1ns/10ps

module tb_scan;

  `include "scan_setup.svh"

  // Every load but the last puts one bit of each flop's position into it, so that
  // the loads together tell every position apart. The last load is random.
  localparam int LOADS  = $clog2(MAX_LENGTH) + 1;
  localparam int CYCLES = (LOADS + 1) * MAX_LENGTH;
  localparam int REPORTED = 20;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int                errors = 0;
  int                flops_checked = 0;
  int                outputs_checked = 0;

`ifdef SCAN_TOP
  pmsc_top dut (
    .clk       (clock),
    .hclk      (clock),
    .tck       (1'b0),
    .rst_n     (1'b1),
    .hresetn   (1'b1),
    .trst_n    (1'b0),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  pmsc_slice dut (
    .clk       (clock),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  `include "scan_probes.svh"

  function automatic logic stimulus(int chain, int cycle);
    int          length;
    int          load;
    int          position;
    logic [31:0] mix;
    length   = LENGTH[chain];
    load     = cycle / length;
    position = length - 1 - cycle % length;
    if (load < LOADS - 1) begin
      return position[load];
    end
    mix = cycle * 32'h9E3779B1 ^ chain * 32'h85EBCA77;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B3C6D;
    return mix[12];
  endfunction

  task automatic report(string text);
    errors++;
    if (errors <= REPORTED) begin
      $display("scan: MISMATCH %s", text);
    end
  endtask

  // check scan_out after every shift
  task automatic check_outputs(int shifts);
    logic expected;
    for (int i = 0; i < CHAINS; i++) begin
      if (shifts < LENGTH[i]) begin
        if (scan_out[i] !== 1'bx) begin
          report($sformatf("chain %0d scan_out is %b after only %0d shifts", i, scan_out[i], shifts));
        end
      end else begin
        expected = stimulus(i, shifts - LENGTH[i]) ^ INVERT_OUT[i];
        if (scan_out[i] !== expected) begin
          report($sformatf("chain %0d scan_out is %b after %0d shifts, expected %b",
                           i, scan_out[i], shifts, expected));
        end
        outputs_checked++;
      end
    end
  endtask

  // check every flop of a chain at the end of a load
  task automatic check_flops(int chain, int shifts);
    logic expected;
    for (int k = 0; k < LENGTH[chain]; k++) begin
      expected = stimulus(chain, shifts - 1 - k) ^ INVERT[chain][k];
      if (probe[chain][k] !== expected) begin
        report($sformatf("chain %0d position %0d holds %b after %0d shifts, expected %b",
                         chain, k, probe[chain][k], shifts, expected));
      end
      flops_checked++;
    end
  endtask

  initial begin
    $display("scan: %0d chains, longest %0d flops, %0d loads, %0d shift cycles",
             CHAINS, MAX_LENGTH, LOADS, CYCLES);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = stimulus(i, cycle);
      end
      #4 clock = 1'b1;
      #5 clock = 1'b0;
      #1;

      check_outputs(cycle + 1);
      for (int i = 0; i < CHAINS; i++) begin
        if ((cycle + 1) % LENGTH[i] == 0) begin
          check_flops(i, cycle + 1);
        end
      end
      if ((cycle + 1) % MAX_LENGTH == 0) begin
        $display("scan: %0d of %0d loads shifted, %0d mismatches so far",
                 (cycle + 1) / MAX_LENGTH, LOADS + 1, errors);
      end
    end

    $display("scan: %0d flop values and %0d scan_out values checked", flops_checked, outputs_checked);
    if (errors != 0) begin
      $error("scan: FAIL, %0d mismatches", errors);
    end else begin
      $display("scan: PASS");
    end
    $finish;
  end

endmodule
