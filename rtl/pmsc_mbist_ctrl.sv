// Memory test controller

module pmsc_mbist_ctrl (
  input  logic         clk,
  input  logic         core_t_rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // TAP
  input  logic         tap_mbist_req_toggle,
  input  logic         tap_mbist_pattern,
  output logic [20:0]  tap_status_data,
  output logic         tap_status_toggle,
  input  logic         tap_status_ack,

  // unit
  input  logic         core_ready,
  input  logic         unit_idle,
  output logic         quiesce,
  output logic         mbist_ran,
  input  logic         mode_cmd_seen,

  // slice engines
  output logic         slice_start,
  output logic         slice_pattern,
  input  logic [3:0]   slice_done,
  input  logic [15:0]  slice_fail,

  // mode table
  output logic         mt_mbist_en,
  output logic         mt_mbist_ce,
  output logic         mt_mbist_we,
  output logic [5:0]   mt_mbist_addr,
  output logic [255:0] mt_mbist_wdata,
  input  logic [255:0] mt_rdata,

  // staging
  output logic         st_mbist_en,
  output logic         st_mbist_ce,
  output logic         st_mbist_we,
  output logic [7:0]   st_mbist_addr,
  output logic [127:0] st_mbist_wdata,
  input  logic [127:0] st_rdata0,
  input  logic [127:0] st_rdata1
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    DRAIN = 2'd1,
    START = 2'd2,
    RUN   = 2'd3
  } ctrl_state_t;

  ctrl_state_t  state;
  logic         request_seen;
  logic         request_last;
  logic         request;
  logic         request_pattern;
  logic         accept;
  logic [1:0]   idle_count;
  logic         done;
  logic         refused;
  logic [18:0]  fail;
  logic [20:0]  status;
  logic [5:0]   engine_done;
  logic [5:0]   engine_cleared;
  logic         mt_busy;
  logic         mt_done;
  logic [0:0]   mt_fail;
  logic         st_busy;
  logic         st_done;
  logic [1:0]   st_fail;
  logic         status_taken;
  logic         status_fresh;
  logic         status_send;
  logic         result_enable;
  logic         result_clk;
  logic         status_enable;
  logic         status_clk;

  // catch a start from the TAP
  pmsc_sync u_request (
    .clk   (clk),
    .rst_n (core_t_rst_n),
    .d     (tap_mbist_req_toggle),
    .q     (request_seen)
  );

  // The request is registered once more and gated with the reset, so that a
  // toggle dropped by trst_n can never start a run before the reset arrives.
  always_ff @(posedge clk) begin
    if (!core_t_rst_n) begin
      request_last    <= 1'b0;
      request         <= 1'b0;
      request_pattern <= 1'b0;
    end else begin
      request_last <= request_seen;
      request      <= request_seen ^ request_last;
      if (request_seen != request_last) begin
        request_pattern <= tap_mbist_pattern;
      end
    end
  end

  assign accept = request & core_t_rst_n;

  // sequence a run
  assign engine_done = {st_done, mt_done, slice_done};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state          <= IDLE;
      idle_count     <= 2'd0;
      quiesce        <= 1'b0;
      slice_start    <= 1'b0;
      mbist_ran      <= 1'b0;
    end else begin
      slice_start <= 1'b0;

      if (mode_cmd_seen) begin
        mbist_ran <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (accept && core_ready) begin
            state      <= DRAIN;
            quiesce    <= 1'b1;
            idle_count <= 2'd0;
          end
        end

        // wait for four idle cycles in a row
        DRAIN: begin
          if (!unit_idle) begin
            idle_count <= 2'd0;
          end else if (idle_count == 2'd3) begin
            state       <= START;
            slice_start <= 1'b1;
          end else begin
            idle_count <= idle_count + 2'd1;
          end
        end

        START: begin
          state <= RUN;
        end

        RUN: begin
          if (&(engine_cleared & engine_done)) begin
            state     <= IDLE;
            quiesce   <= 1'b0;
            mbist_ran <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Run results load only on a TAP request and in START and RUN. The
  // sequencer above stays on the free clock, because mbist_ran clears on a
  // mode command while idle.
  assign result_enable = ~core_rst_n | accept | (state == START) | (state == RUN);

  pmsc_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!core_rst_n) begin
      slice_pattern  <= 1'b0;
      engine_cleared <= '0;
      done           <= 1'b0;
      refused        <= 1'b0;
      fail           <= '0;
    end else begin
      if (accept && (state != IDLE || !core_ready)) begin
        refused <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (accept && core_ready) begin
            slice_pattern <= request_pattern;
            done          <= 1'b0;
            refused       <= 1'b0;
            fail          <= '0;
          end
        end

        START: begin
          engine_cleared <= '0;
        end

        // A slice engine counts as started once its done has fallen, whatever
        // delay its start pulse sees on the way to the slice.
        RUN: begin
          engine_cleared <= engine_cleared | {st_busy, mt_busy, ~slice_done};
          if (&(engine_cleared & engine_done)) begin
            done <= 1'b1;
            fail <= {st_fail, mt_fail, slice_fail};
          end
        end

        default: begin
        end
      endcase
    end
  end

  // engines for the top macros
  pmsc_mbist_engine #(.ADDR_W(6), .DATA_W(256), .COUNT(1)) u_mode_table (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .start     (slice_start),
    .pattern   (slice_pattern),
    .busy      (mt_busy),
    .done      (mt_done),
    .fail      (mt_fail),
    .mem_en    (mt_mbist_en),
    .mem_ce    (mt_mbist_ce),
    .mem_we    (mt_mbist_we),
    .mem_addr  (mt_mbist_addr),
    .mem_wdata (mt_mbist_wdata),
    .mem_rdata (mt_rdata)
  );

  pmsc_mbist_engine #(.ADDR_W(8), .DATA_W(128), .COUNT(2)) u_staging (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .start     (slice_start),
    .pattern   (slice_pattern),
    .busy      (st_busy),
    .done      (st_done),
    .fail      (st_fail),
    .mem_en    (st_mbist_en),
    .mem_ce    (st_mbist_ce),
    .mem_we    (st_mbist_we),
    .mem_addr  (st_mbist_addr),
    .mem_wdata (st_mbist_wdata),
    .mem_rdata ({st_rdata1, st_rdata0})
  );

  // Send status to the TAP. A new word waits until the TAP has taken the last
  // one, and the first word after a reset goes once the TAP has answered.
  pmsc_sync u_status_ack (
    .clk   (clk),
    .rst_n (core_t_rst_n),
    .d     (tap_status_ack),
    .q     (status_taken)
  );

  assign status      = {fail, refused, done};
  assign status_send = (status_taken == tap_status_toggle) & (status_fresh | (status != tap_status_data));

  // gate the status sender
  assign status_enable = ~core_t_rst_n | status_send;

  pmsc_clock_gate u_gate_status (
    .clk         (clk),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!core_t_rst_n) begin
      tap_status_data   <= '0;
      tap_status_toggle <= 1'b0;
      status_fresh      <= 1'b1;
    end else if (status_send) begin
      tap_status_data   <= status;
      tap_status_toggle <= ~tap_status_toggle;
      status_fresh      <= 1'b0;
    end
  end

endmodule
