// Segment move and sweep sequencer

module pmsc_move_ctrl
  import pmsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // start from cycle 8
  input  logic        start,
  input  logic [20:0] start_group,
  input  logic [1:0]  start_way,
  input  logic [2:0]  start_slot,
  input  logic        start_dirty,
  input  logic        start_mode,
  input  logic [2:0]  start_member,
  input  logic        start_sweep,
  input  logic        start_target,

  // group and way held by the move
  output logic        busy,
  output logic [20:0] group,
  output logic [1:0]  way,

  // commands
  output logic        fast_valid,
  output logic [55:0] fast_command,
  input  logic        fast_grant,
  output logic        slow_valid,
  output logic [55:0] slow_command,
  input  logic        slow_grant,

  // staging slots
  output logic        stage_req,
  output logic        stage_req_two,
  input  logic        stage_gnt,
  input  logic [1:0]  stage_gnt_slot_a,
  input  logic [1:0]  stage_gnt_slot_b,
  input  logic [3:0]  stage_rd_done,

  // entry install
  output logic        install_valid,
  output logic [7:0]  install_set,
  output logic [1:0]  install_way,
  output logic [31:0] install_data,
  input  logic        install_grant,
  output logic        finish,
  output logic        sweep_done
);

  typedef enum logic [3:0] {
    IDLE,
    PLAN,
    REQUEST,
    READ_FAST,
    READ_SLOW,
    WAIT,
    WRITE_FAST,
    WRITE_SLOW,
    META,
    INSTALL
  } move_state_t;

  move_state_t state;

  // move description
  logic [2:0]  member;
  logic        sweep;
  logic        target;
  logic [2:0]  slot;
  logic        dirty;
  logic        mode;

  // current phase
  logic        read_fast;
  logic        read_slow;
  logic        write_fast;
  logic        write_slow;
  logic [2:0]  read_member;
  logic [2:0]  write_member;
  logic [2:0]  next_slot;
  logic        next_dirty;
  logic        next_mode;
  logic [1:0]  fast_slot;
  logic [1:0]  slow_slot;
  logic        fast_done;
  logic        slow_done;

  // phase plan
  logic        plan_read_fast;
  logic        plan_read_slow;
  logic        plan_write_fast;
  logic        plan_write_slow;
  logic [2:0]  plan_read_member;
  logic [2:0]  plan_write_member;
  logic [2:0]  plan_slot;
  logic        plan_dirty;
  logic        plan_mode;

  logic [25:0] meta_fields;
  logic [25:0] install_fields;
  logic [16:0] meta_line;
  logic [22:0] fast_segment;
  logic [22:0] read_segment;
  logic [22:0] write_segment;
  logic        more;

  // Plan the next phase from the entry as it stands. A flat group whose
  // fast location holds a slow member is first swapped back to identity.
  always_comb begin
    plan_read_fast   = 1'b0;
    plan_read_slow   = 1'b0;
    plan_write_fast  = 1'b0;
    plan_write_slow  = 1'b0;
    plan_read_member  = member;
    plan_write_member = slot;
    plan_slot        = slot;
    plan_dirty       = 1'b0;
    plan_mode        = mode;
    if (sweep) begin
      plan_mode = target;
      if (target) begin
        plan_read_fast   = (slot != 3'd0);
        plan_write_slow  = (slot != 3'd0);
      end else begin
        plan_read_fast   = dirty & (slot != 3'd0);
        plan_write_slow  = dirty & (slot != 3'd0);
        plan_slot        = 3'd0;
      end
    end else if (!mode) begin
      plan_read_fast   = 1'b1;
      plan_read_slow   = 1'b1;
      plan_write_fast  = 1'b1;
      plan_write_slow  = 1'b1;
      plan_read_member  = (slot != 3'd0) ? slot : member;
      plan_write_member = (slot != 3'd0) ? slot : member;
      plan_slot         = (slot != 3'd0) ? 3'd0 : member;
    end else begin
      plan_read_fast   = dirty & (slot != 3'd0);
      plan_write_slow  = dirty & (slot != 3'd0);
      plan_read_slow   = 1'b1;
      plan_write_fast  = 1'b1;
      plan_slot        = member;
    end
  end

  // plan another phase after a swap back when a slow member is to come in
  assign more = ~sweep & ~next_mode & (next_slot != member);

  // build the command fields
  assign meta_line      = {group[1:0], group[20:6]};
  assign fast_segment   = {2'b00, group};
  assign read_segment   = {2'(read_member - 3'd1), group};
  assign write_segment  = {2'(write_member - 3'd1), group};
  assign meta_fields    = {1'b0, group[20:10], next_slot, next_dirty, next_mode, 9'd0};
  assign install_fields = {1'b1, group[20:10], slot, dirty, mode, 9'd0};

  always_comb begin
    fast_valid   = 1'b0;
    fast_command = '0;
    slow_valid   = 1'b0;
    slow_command = '0;
    case (state)
      READ_FAST: begin
        fast_valid   = 1'b1;
        fast_command = {OP_SEG_RD, fast_segment, 3'b000, fast_slot, 25'd0};
      end
      READ_SLOW: begin
        slow_valid   = 1'b1;
        slow_command = {OP_SEG_RD, read_segment, 3'b000, slow_slot, 25'd0};
      end
      WRITE_FAST: begin
        fast_valid   = 1'b1;
        fast_command = {OP_SEG_WR, fast_segment, 3'b000, slow_slot, 25'd0};
      end
      WRITE_SLOW: begin
        slow_valid   = 1'b1;
        slow_command = {OP_SEG_WR, write_segment, 3'b000, fast_slot, 25'd0};
      end
      META: begin
        fast_valid   = 1'b1;
        fast_command = {OP_META_WR, meta_line, group[5:2], secded_check(meta_fields), meta_fields};
      end
      default: begin
      end
    endcase
  end

  assign stage_req     = (state == REQUEST);
  assign stage_req_two = stage_req & read_fast & read_slow;

  assign install_valid = (state == INSTALL);
  assign install_set   = group[9:2];
  assign install_way   = way;
  assign install_data  = {secded_check(install_fields), install_fields};
  assign finish        = install_valid & install_grant;
  assign sweep_done    = finish & sweep;
  assign busy          = (state != IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PLAN;
          end
        end
        PLAN: begin
          if (plan_read_fast || plan_read_slow) begin
            state <= REQUEST;
          end else begin
            state <= META;
          end
        end
        REQUEST: begin
          if (stage_gnt) begin
            state <= read_fast ? READ_FAST : READ_SLOW;
          end
        end
        READ_FAST: begin
          if (fast_grant) begin
            state <= read_slow ? READ_SLOW : WAIT;
          end
        end
        READ_SLOW: begin
          if (slow_grant) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if ((!read_fast || fast_done) && (!read_slow || slow_done)) begin
            state <= write_fast ? WRITE_FAST : WRITE_SLOW;
          end
        end
        WRITE_FAST: begin
          if (fast_grant) begin
            state <= write_slow ? WRITE_SLOW : META;
          end
        end
        WRITE_SLOW: begin
          if (slow_grant) begin
            state <= META;
          end
        end
        META: begin
          if (fast_grant) begin
            state <= more ? PLAN : INSTALL;
          end
        end
        INSTALL: begin
          if (install_grant) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // gate the move description and the phase plan
  logic capture_clk;
  logic plan_clk;

  pmsc_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      ((state == IDLE) & start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  pmsc_clock_gate u_gate_plan (
    .clk         (clk),
    .enable      (state == PLAN),
    .test_enable (scan_en),
    .gated_clk   (plan_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (state == IDLE && start) begin
      group  <= start_group;
      way    <= start_way;
      member <= start_member;
      sweep  <= start_sweep;
      target <= start_target;
    end
  end

  always_ff @(posedge plan_clk) begin
    if (state == PLAN) begin
      read_fast   <= plan_read_fast;
      read_slow   <= plan_read_slow;
      write_fast  <= plan_write_fast;
      write_slow  <= plan_write_slow;
      read_member  <= plan_read_member;
      write_member <= plan_write_member;
      next_slot   <= plan_slot;
      next_dirty  <= plan_dirty;
      next_mode   <= plan_mode;
    end
  end

  always_ff @(posedge clk) begin
    // capture the move
    if (state == IDLE && start) begin
      slot  <= start_slot;
      dirty <= start_dirty;
      mode  <= start_mode;
    end

    // take the granted slots, fast read first
    if (state == REQUEST && stage_gnt) begin
      fast_slot <= stage_gnt_slot_a;
      slow_slot <= read_fast ? stage_gnt_slot_b : stage_gnt_slot_a;
      fast_done <= 1'b0;
      slow_done <= 1'b0;
    end else begin
      if (stage_rd_done[fast_slot]) begin
        fast_done <= 1'b1;
      end
      if (stage_rd_done[slow_slot]) begin
        slow_done <= 1'b1;
      end
    end

    // make the written entry the current one
    if (state == META && fast_grant) begin
      slot  <= next_slot;
      dirty <= next_dirty;
      mode  <= next_mode;
    end
  end

endmodule
