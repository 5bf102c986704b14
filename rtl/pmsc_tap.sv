// JTAG test access port

module pmsc_tap
  import pmsc_pkg::*;
(
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tap_mbist_req_toggle,
  output logic        tap_mbist_pattern,
  input  logic [20:0] tap_status_data,
  input  logic        tap_status_toggle,
  output logic        tap_status_ack
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [IR_W-1:0] IR_CAPTURE = 4'b0001;

  tap_state_t        state;
  tap_state_t        state_next;
  logic [IR_W-1:0]   ir_shift;
  logic [IR_W-1:0]   instruction;
  logic [31:0]       dr_shift;
  logic              status_stage;
  logic              status_seen;
  logic [20:0]       status;

  // follow tms
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[IR_W-1:1]};
    end
  end

  // IEEE 1149.1 updates on the falling edge, so a host may stop tck at 0 in an Update state.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // Data registers share one shift register. Each instruction shifts tdi in
  // at the top of its own length, and every register shifts out of bit 0.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:     dr_shift <= IDCODE_VALUE;
        IR_MBIST_CTRL: dr_shift <= {30'd0, tap_mbist_pattern, 1'b0};
        IR_MBIST_STAT: dr_shift <= {11'd0, status};
        default:       dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:     dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST_CTRL: dr_shift <= {30'd0, tdi, dr_shift[1]};
        IR_MBIST_STAT: dr_shift <= {11'd0, tdi, dr_shift[20:1]};
        default:       dr_shift <= {31'd0, tdi};
      endcase
    end
  end

  // request a run on the falling edge in Update-DR
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_mbist_req_toggle <= 1'b0;
      tap_mbist_pattern    <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST_CTRL && dr_shift[0]) begin
      tap_mbist_req_toggle <= ~tap_mbist_req_toggle;
      tap_mbist_pattern    <= dr_shift[1];
    end
  end

  // Take each status word on its synchronized toggle and return the toggle's
  // level as the acknowledge. The core holds a word until that level comes
  // back, so no word is lost whatever tck does. The synchronizer resets with
  // the TAP, since the core side resets on trst_n and rst_n too.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_stage <= 1'b0;
      status_seen  <= 1'b0;
    end else begin
      status_stage <= tap_status_toggle;
      status_seen  <= status_stage;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_status_ack <= 1'b0;
      status         <= '0;
    end else if (status_seen != tap_status_ack) begin
      tap_status_ack <= status_seen;
      status         <= tap_status_data;
    end
  end

  // drive tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
