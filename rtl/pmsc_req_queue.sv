// Slice request queue

module pmsc_req_queue
  import pmsc_pkg::*;
#(
  parameter int PAYLOAD_W = 61,
  parameter int INDEX_W   = $clog2(QUEUE_DEPTH),
  parameter int SWEEP_BIT = 60
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // arrival from the slice input register, with the group in payload bits [25:5]
  input  logic                 arrive_valid,
  input  logic [PAYLOAD_W-1:0] arrive_payload,

  // cycle 4 issue register
  input  logic                 issue_hold,
  output logic                 issue_valid,
  output logic [INDEX_W-1:0]   issue_index,
  output logic [PAYLOAD_W-1:0] issue_payload,

  // move in flight
  input  logic                 move_active,
  input  logic [20:0]          move_group,
  input  logic                 move_finish,

  // wake-ups
  input  logic [FETCHES-1:0]   fetch_finish,
  input  logic                 resource_free,
  input  logic                 fast_open,
  input  logic                 slow_open,

  // cycle 8 events
  input  logic [QUEUE_DEPTH-1:0] unflight,
  input  logic [QUEUE_DEPTH-1:0] killed,
  output logic                 issue_behind,
  input  logic                 retire,
  input  logic                 replay,
  input  logic [INDEX_W-1:0]   event_index,
  input  logic [FETCHES-1:0]   wait_fetch,
  input  logic                 wait_move,
  input  logic                 wait_resource,
  input  logic                 wait_fast,
  input  logic                 wait_slow,
  input  logic                 mark_group,

  output logic                 disp_credit,
  output logic                 empty
);

  localparam int DEPTH = QUEUE_DEPTH;

  logic [DEPTH-1:0]     valid_q;
  logic [DEPTH-1:0]     flight_q;
  logic [DEPTH-1:0]     move_wait_q;
  logic [DEPTH-1:0]     resource_wait_q;
  logic [DEPTH-1:0]     fast_wait_q;
  logic [DEPTH-1:0]     slow_wait_q;
  logic [FETCHES-1:0]   fetch_wait_q [DEPTH];
  logic [DEPTH-1:0]     older_q [DEPTH];
  logic [DEPTH-1:0]     same_q [DEPTH];
  logic [PAYLOAD_W-1:0] payload_q [DEPTH];

  logic [DEPTH-1:0]     waiting;
  logic [DEPTH-1:0]     sweep_entry;
  logic [DEPTH-1:0]     ready_any;
  logic [DEPTH-1:0]     ready;
  logic                 sweep_ready;
  logic                 sweep_defer;
  logic                 demand_ready_q;
  logic [1:0]           sweep_yield;
  logic [DEPTH-1:0]     pick;
  logic [INDEX_W-1:0]   pick_index;
  logic [PAYLOAD_W-1:0] pick_payload;
  logic                 queue_pick;

  logic [20:0]          arrive_group;
  logic [DEPTH-1:0]     arrive_same;
  logic                 arrive_blocked;
  logic                 arrive_move;
  logic                 arrive_ready;
  logic [DEPTH-1:0]     alloc;
  logic [INDEX_W-1:0]   alloc_index;

  logic                 issue_go;
  logic                 take_arrival;
  logic [DEPTH-1:0]     event_onehot;
  logic [DEPTH-1:0]     event_same;
  logic [DEPTH-1:0]     issue_onehot;
  logic [DEPTH-1:0]     issue_same;
  logic [DEPTH-1:0]     issue_older;

  assign waiting      = valid_q & ~flight_q;
  assign arrive_group = arrive_payload[25:5];

  // An index selects rows by compare rather than by array index, so an
  // index past the last entry selects nothing instead of an undefined row.
  always_comb begin
    event_same  = '0;
    issue_same  = '0;
    issue_older = '0;
    for (int i = 0; i < DEPTH; i++) begin
      event_onehot[i] = (event_index == INDEX_W'(i));
      issue_onehot[i] = (issue_index == INDEX_W'(i));
      event_same      = event_same | (same_q[i] & {DEPTH{event_onehot[i]}});
      issue_same      = issue_same | (same_q[i] & {DEPTH{issue_onehot[i]}});
      issue_older     = issue_older | (older_q[i] & {DEPTH{issue_onehot[i]}});
    end
  end

  // compare the arrival with every entry
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      arrive_same[j] = valid_q[j] & (payload_q[j][25:5] == arrive_group);
    end
  end

  assign arrive_blocked = |(arrive_same & waiting);
  assign arrive_move    = (move_active & ~move_finish & (move_group == arrive_group))
                        | (mark_group & (|(arrive_same & event_onehot)));
  assign arrive_ready   = arrive_valid & ~arrive_blocked & ~arrive_move;

  // pick the lowest free entry
  always_comb begin
    alloc       = '0;
    alloc_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        alloc       = '0;
        alloc[i]    = 1'b1;
        alloc_index = INDEX_W'(i);
      end
    end
  end

  // An entry is ready when it waits on nothing and no older entry of its
  // group is waiting. Older entries of the group in flight are ahead of it.
  // An entry that found its port without a credit rests until the port has
  // one again, so that it does not take a lookup slot every cycle.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      sweep_entry[i] = payload_q[i][SWEEP_BIT];
      ready_any[i]   = waiting[i] & ~move_wait_q[i] & ~resource_wait_q[i] & ~(|fetch_wait_q[i])
                     & ~(fast_wait_q[i] & ~fast_open) & ~(slow_wait_q[i] & ~slow_open)
                     & ~(|(same_q[i] & older_q[i] & waiting));
    end
  end

  // A ready sweep item lets requests of other groups go first for up to
  // three cycles, because it has no latency bound and a hit behind it
  // would leave late. Requests of its own group stay behind it.
  assign sweep_ready = |(ready_any & sweep_entry);
  assign sweep_defer = (demand_ready_q | (arrive_valid & ~arrive_payload[SWEEP_BIT])) & (sweep_yield != 2'd3);
  assign ready       = ready_any & ~(sweep_entry & {DEPTH{sweep_defer}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demand_ready_q <= 1'b0;
      sweep_yield    <= '0;
    end else begin
      demand_ready_q <= |(ready_any & ~sweep_entry);
      if (!sweep_ready) begin
        sweep_yield <= '0;
      end else if (sweep_defer) begin
        sweep_yield <= sweep_yield + 2'd1;
      end
    end
  end

  // select the oldest ready entry with the age matrix
  always_comb begin
    pick_index   = '0;
    pick_payload = '0;
    for (int i = 0; i < DEPTH; i++) begin
      pick[i] = ready[i] & ~(|(ready & older_q[i]));
      if (pick[i]) begin
        pick_index = pick_index | INDEX_W'(i);
      end
      pick_payload = pick_payload | (payload_q[i] & {PAYLOAD_W{pick[i]}});
    end
  end

  // The issue register holds a younger request of a group whose older
  // request was sent back in the cycle it issued.
  assign issue_behind = |(killed & issue_same & issue_older);

  assign queue_pick   = |ready;
  assign take_arrival = ~queue_pick & arrive_ready;
  assign issue_go     = ~issue_hold & (queue_pick | arrive_ready);

  // issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_go;
    end
  end

  // The issue register is clocked when an arrival is registered or an entry
  // waits on nothing but its group, its port or a sweep deferral. That covers
  // every issue and comes from registers alone, while issue_go itself is the
  // slice's latest path.
  logic [DEPTH-1:0] unblocked;
  logic             issue_clk;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      unblocked[i] = waiting[i] & ~move_wait_q[i] & ~resource_wait_q[i] & ~(|fetch_wait_q[i]);
    end
  end

  pmsc_clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (arrive_valid | (|unblocked)),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (issue_go) begin
      issue_index   <= take_arrival ? alloc_index : pick_index;
      issue_payload <= take_arrival ? arrive_payload : pick_payload;
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q         <= '0;
      flight_q        <= '0;
      move_wait_q     <= '0;
      resource_wait_q <= '0;
      fast_wait_q     <= '0;
      slow_wait_q     <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        fetch_wait_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        // wake-ups
        if (move_finish) begin
          move_wait_q[i] <= 1'b0;
        end
        if (resource_free) begin
          resource_wait_q[i] <= 1'b0;
        end
        fetch_wait_q[i] <= fetch_wait_q[i] & ~fetch_finish;

        // squash and issue
        if (unflight[i]) begin
          flight_q[i] <= 1'b0;
        end else if (issue_go && !take_arrival && pick[i]) begin
          flight_q[i]    <= 1'b1;
          fast_wait_q[i] <= 1'b0;
          slow_wait_q[i] <= 1'b0;
        end

        // hold the group of a starting move
        if (mark_group && event_same[i] && valid_q[i]) begin
          move_wait_q[i] <= 1'b1;
        end

        // cycle 8 outcome
        if (event_onehot[i] && retire) begin
          valid_q[i]  <= 1'b0;
          flight_q[i] <= 1'b0;
        end
        // A wake-up in the cycle of the replay is not missed.
        if (event_onehot[i] && replay) begin
          flight_q[i]        <= 1'b0;
          fetch_wait_q[i]    <= wait_fetch;
          move_wait_q[i]     <= wait_move & ~move_finish;
          resource_wait_q[i] <= wait_resource & ~resource_free;
          fast_wait_q[i]     <= wait_fast;
          slow_wait_q[i]     <= wait_slow;
        end

        // new entry
        if (arrive_valid && alloc[i]) begin
          valid_q[i]         <= 1'b1;
          flight_q[i]        <= issue_go & take_arrival;
          move_wait_q[i]     <= arrive_move;
          resource_wait_q[i] <= 1'b0;
          fast_wait_q[i]     <= 1'b0;
          slow_wait_q[i]     <= 1'b0;
          fetch_wait_q[i]    <= '0;
        end
      end
    end
  end

  // An arrival is younger than every valid entry and shares a group with
  // the entries it matched. The payload of an entry is clocked only when
  // the entry is allocated, and both matrices only on an arrival.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 payload_clk;
    logic [PAYLOAD_W-1:0] payload_r;

    pmsc_clock_gate u_gate_payload (
      .clk         (clk),
      .enable      (arrive_valid & alloc[i]),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    // Each entry's register stands in its own block, under its own gated
    // clock, so that no reader takes the array for a memory.
    always_ff @(posedge payload_clk) begin
      if (arrive_valid && alloc[i]) begin
        payload_r <= arrive_payload;
      end
    end

    assign payload_q[i] = payload_r;
  end

  logic matrix_clk;

  pmsc_clock_gate u_gate_matrix (
    .clk         (clk),
    .enable      (arrive_valid),
    .test_enable (scan_en),
    .gated_clk   (matrix_clk)
  );

  always_ff @(posedge matrix_clk) begin
    if (arrive_valid) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (alloc[i]) begin
          older_q[i] <= valid_q;
          same_q[i]  <= arrive_same;
        end else begin
          older_q[i][alloc_index] <= 1'b0;
          same_q[i][alloc_index]  <= arrive_same[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_credit <= 1'b0;
    end else begin
      disp_credit <= retire;
    end
  end

  assign empty = ~(|valid_q);

endmodule
