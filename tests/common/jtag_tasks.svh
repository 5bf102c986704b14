// JTAG tasks

// The bench owns tck, tms and tdi and samples tdo at the rising edge of tck.
// tdo_unknown counts the bits that came out unknown while a register shifted.
// update_fall_time is the falling tck edge in Update-DR or Update-IR of the last
// shift, where IEEE 1149.1 updates the register.
int  tck_cycles       = 0;
int  tdo_unknown      = 0;
real update_fall_time = 0.0;

task automatic tck_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
  tms = tms_value;
  tdi = tdi_value;
  #(TCK_PERIOD / 2);
  tdo_value = tdo;
  tck = 1'b1;
  #(TCK_PERIOD / 2);
  tck = 1'b0;
  tck_cycles++;
endtask

task automatic jtag_idle(input int cycles);
  logic ignored;
  repeat (cycles) begin
    tck_cycle(1'b0, 1'b0, ignored);
  end
endtask

// go to Test-Logic-Reset, then Run-Test/Idle
task automatic jtag_reset();
  logic ignored;
  repeat (5) begin
    tck_cycle(1'b1, 1'b0, ignored);
  end
  tck_cycle(1'b0, 1'b0, ignored);
endtask

// shift LENGTH bits from Run-Test/Idle and stop in Update-DR or Update-IR with tck low
task automatic jtag_shift_to_update(input logic ir, input int length, input logic [63:0] data_in,
                                    output logic [63:0] data_out);
  logic bit_out;
  tck_cycle(1'b1, 1'b0, bit_out);
  if (ir) begin
    tck_cycle(1'b1, 1'b0, bit_out);
  end
  tck_cycle(1'b0, 1'b0, bit_out);
  tck_cycle(1'b0, 1'b0, bit_out);
  data_out = '0;
  for (int i = 0; i < length; i++) begin
    tck_cycle(i == length - 1, data_in[i], bit_out);
    if ($isunknown(bit_out)) begin
      tdo_unknown++;
    end
    data_out[i] = bit_out;
  end
  tck_cycle(1'b1, 1'b0, bit_out);
  update_fall_time = $realtime;
endtask

// shift LENGTH bits from Run-Test/Idle and return to it
task automatic jtag_shift(input logic ir, input int length, input logic [63:0] data_in,
                          output logic [63:0] data_out);
  logic ignored;
  jtag_shift_to_update(ir, length, data_in, data_out);
  tck_cycle(1'b0, 1'b0, ignored);
endtask

task automatic jtag_instruction(input logic [3:0] code);
  logic [63:0] ignored;
  jtag_shift(1'b1, 4, 64'(code), ignored);
endtask

task automatic jtag_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
  jtag_shift(1'b0, length, data_in, data_out);
endtask
