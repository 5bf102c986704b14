// Region sweep engine

module pmsc_sweep
  import pmsc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                start_allowed,

  // mode command
  input  logic                mode_valid,
  input  logic [REGION_W-1:0] mode_region,
  input  logic                mode_mode,
  input  logic [1:0]          mode_policy,
  output logic                sweep_busy,
  output logic                sweep_done,
  output logic                sweep_idle,

  // override and row update in the mode table
  output logic                change_valid,
  output logic [REGION_W-1:0] change_region,
  output logic                change_mode,
  output logic [1:0]          change_policy,
  output logic                commit,
  input  logic                commit_done,

  // sweep items to dispatch
  output logic                item_valid,
  output logic [GROUP_W-1:0]  item_group,
  output logic [3:0]          item_region,
  input  logic                item_taken,

  // groups finished by the slices
  input  logic [SLICES-1:0]   group_done
);

  localparam int REGION_GROUPS = 512;

  // Each slice holds at most this many sweep items at once, so that items
  // waiting behind a move never fill its queue.
  localparam int SLICE_ITEMS = 2;
  localparam int ITEMS_W     = $clog2(SLICE_ITEMS + 1);

  logic                pending;
  logic [REGION_W-1:0] pending_region;
  logic                pending_mode;
  logic [1:0]          pending_policy;
  logic                active;
  logic                committing;
  logic                commit_q;
  logic                done_q;
  logic [REGION_W-1:0] region;
  logic                mode;
  logic [1:0]          policy;
  logic [9:0]          issued;
  logic [9:0]          finished;
  logic [SLICES-1:0]   group_done_q;
  logic [2:0]          finished_now;
  logic                start;
  logic [SLICES-1:0][ITEMS_W-1:0] outstanding;
  logic [SLICES-1:0]   slice_room;
  logic                pending_clk;
  logic                region_clk;
  logic                walk_enable;
  logic                walk_clk;

  // A command that arrives during a memory test waits here until the test
  // has ended, so no sweep starts while the unit is quiesced.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (mode_valid) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  pmsc_clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (mode_valid),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (mode_valid) begin
      pending_region <= mode_region;
      pending_mode   <= mode_mode;
      pending_policy <= mode_policy;
    end
  end

  assign start = pending & ~active & start_allowed;

  // set the override as the sweep starts
  assign change_valid  = start;
  assign change_region = pending_region;
  assign change_mode   = pending_mode;
  assign change_policy = pending_policy;

  pmsc_clock_gate u_gate_region (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (region_clk)
  );

  always_ff @(posedge region_clk) begin
    if (start) begin
      region <= pending_region;
      mode   <= pending_mode;
      policy <= pending_policy;
    end
  end

  // count finished groups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_done_q <= '0;
    end else begin
      group_done_q <= group_done;
    end
  end

  always_comb begin
    finished_now = '0;
    for (int k = 0; k < SLICES; k++) begin
      finished_now = finished_now + 3'(group_done_q[k]);
    end
  end

  // The item counts, issued and finished change only on a start, a taken
  // item or a finished group. Their clock runs on those and in reset, not on
  // active, which stays high through the peak workload.
  assign walk_enable = ~rst_n | start | item_taken | (|group_done_q);

  pmsc_clock_gate u_gate_walk (
    .clk         (clk),
    .enable      (walk_enable),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  // count the items each slice holds
  for (genvar k = 0; k < SLICES; k++) begin : g_outstanding
    always_ff @(posedge walk_clk) begin
      if (!rst_n) begin
        outstanding[k] <= '0;
      end else begin
        outstanding[k] <= outstanding[k]
                        + ITEMS_W'(item_taken & (issued[1:0] == 2'(k)))
                        - ITEMS_W'(group_done_q[k]);
      end
    end

    assign slice_room[k] = (outstanding[k] != ITEMS_W'(SLICE_ITEMS));
  end

  always_ff @(posedge walk_clk) begin
    if (!rst_n) begin
      issued   <= '0;
      finished <= '0;
    end else begin
      if (start) begin
        issued   <= '0;
        finished <= '0;
      end else if (active) begin
        if (item_taken) begin
          issued <= issued + 1'b1;
        end
        finished <= finished + 10'(finished_now);
      end
    end
  end

  // walk the region
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      committing <= 1'b0;
      commit_q   <= 1'b0;
      done_q     <= 1'b0;
    end else begin
      commit_q <= 1'b0;
      done_q   <= 1'b0;
      if (start) begin
        active <= 1'b1;
      end else if (active) begin
        if ((finished == 10'(REGION_GROUPS)) & ~committing) begin
          committing <= 1'b1;
          commit_q   <= 1'b1;
        end
        if (commit_done) begin
          active     <= 1'b0;
          committing <= 1'b0;
          done_q     <= 1'b1;
        end
      end
    end
  end

  assign item_valid  = active & ~issued[9] & slice_room[issued[1:0]];
  assign item_group  = {region, issued[8:0]};
  assign item_region = {policy, 1'b1, mode};

  assign commit     = commit_q;
  assign sweep_done = done_q;
  assign sweep_busy = pending | active;
  assign sweep_idle = ~active;

endmodule
