// Credit-based command port

module pmsc_cmd_port
  import pmsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // cycle 8 request command, sent only when it has a credit
  input  logic        pipe_valid,
  input  logic [55:0] pipe_command,

  // move and fetch commands, sent in cycles the pipeline leaves free
  input  logic        side_valid,
  input  logic [55:0] side_command,
  output logic        side_grant,
  output logic        side_starved,

  output logic        has_credit,
  output logic        all_credits,

  output logic        cmd_valid,
  output logic [55:0] cmd_data,
  input  logic        cmd_credit
);

  localparam int CREDIT_W = $clog2(CMD_CREDITS + 1);

  logic [CREDIT_W-1:0] credits;
  logic [1:0]          side_wait;
  logic [2:0]          hold_age;
  logic                send;
  logic                valid_q;

  assign has_credit  = (credits != '0);
  assign all_credits = (credits == CREDIT_W'(CMD_CREDITS));
  assign side_grant  = side_valid & ~pipe_valid & has_credit;
  assign send        = pipe_valid | side_grant;

  // A move or fetch command that has lost the port to the pipeline in
  // three cycles holds lookup issue for one cycle, which frees a cycle 8
  // slot for it four cycles later. The hold is not repeated while that
  // slot travels, because every held cycle adds a cycle to the hits
  // behind it. Cycles without a credit do not count, and no hold is asked
  // for while the port has none, because holding issue would not bring a
  // credit back.
  assign side_starved = (side_wait == 2'd3) & has_credit & (hold_age == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits   <= CREDIT_W'(CMD_CREDITS);
      side_wait <= '0;
      hold_age  <= '0;
      valid_q   <= 1'b0;
    end else begin
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(cmd_credit);
      valid_q <= send;
      if (!side_valid || side_grant) begin
        side_wait <= '0;
      end else if (pipe_valid && (side_wait != 2'd3)) begin
        side_wait <= side_wait + 2'd1;
      end
      if (!side_valid || side_grant) begin
        hold_age <= '0;
      end else if (side_starved) begin
        hold_age <= 3'd4;
      end else if (hold_age != '0) begin
        hold_age <= hold_age - 3'd1;
      end
    end
  end

  // command register
  logic data_clk;

  pmsc_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (~rst_n | send),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      cmd_data <= '0;
    end else if (pipe_valid) begin
      cmd_data <= pipe_command;
    end else if (side_grant) begin
      cmd_data <= side_command;
    end
  end

  // The top gates the valid with the raw reset port, so the slice drives its register alone.
  assign cmd_valid = valid_q;

endmodule
