// Staging slot allocator

module pmsc_stage_alloc
  import pmsc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // slice requests and grants
  input  logic [SLICES-1:0]      stage_req,
  input  logic [SLICES-1:0]      stage_req_two,
  output logic [SLICES-1:0]      stage_gnt,
  output logic [1:0]             stage_gnt_slot_a,
  output logic [1:0]             stage_gnt_slot_b,

  // slots returned after their last write beat
  input  logic [STAGE_SLOTS-1:0] slot_release,
  output logic [STAGE_SLOTS-1:0] slot_free
);

  logic [STAGE_SLOTS-1:0] free;
  logic [1:0]             turn;
  logic [SLICES-1:0]      granted_q;
  logic [SLICES-1:0]      granted_q2;
  logic [SLICES-1:0]      eligible;
  logic                   found;
  logic [1:0]             chosen;
  logic                   chosen_two;
  logic [2:0]             free_count;
  logic [1:0]             first_free;
  logic [1:0]             second_free;
  logic                   grant;
  logic [STAGE_SLOTS-1:0] taken;

  // A slice sees its grant one cycle late and may register it before it
  // drops its request, so its request is ignored for two cycles after a grant.
  assign eligible = stage_req & ~granted_q & ~granted_q2;

  // pick the next requester in turn
  always_comb begin
    found  = 1'b0;
    chosen = turn;
    for (int i = 0; i < SLICES; i++) begin
      if (!found && eligible[2'(turn + 2'(i))]) begin
        found  = 1'b1;
        chosen = 2'(turn + 2'(i));
      end
    end
  end

  assign chosen_two = stage_req_two[chosen];

  // find the two lowest free slots
  always_comb begin
    free_count  = '0;
    first_free  = '0;
    second_free = '0;
    for (int t = STAGE_SLOTS - 1; t >= 0; t--) begin
      if (free[t]) begin
        second_free = first_free;
        first_free  = 2'(t);
      end
    end
    for (int t = 0; t < STAGE_SLOTS; t++) begin
      free_count = free_count + 3'(free[t]);
    end
  end

  // The chosen slice waits for enough free slots and keeps its turn, so a
  // request for two slots is never starved by requests for one.
  assign grant = found & (chosen_two ? (free_count >= 3'd2) : (free_count != 3'd0));

  always_comb begin
    taken = '0;
    if (grant) begin
      taken[first_free] = 1'b1;
      if (chosen_two) begin
        taken[second_free] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free       <= '1;
      turn       <= '0;
      granted_q  <= '0;
      granted_q2 <= '0;
    end else begin
      free       <= (free & ~taken) | slot_release;
      granted_q2 <= granted_q;
      granted_q  <= '0;
      if (grant) begin
        turn              <= chosen + 1'b1;
        granted_q[chosen] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_gnt_slot_a <= '0;
      stage_gnt_slot_b <= '0;
    end else if (grant) begin
      stage_gnt_slot_a <= first_free;
      stage_gnt_slot_b <= second_free;
    end
  end

  assign stage_gnt = granted_q;
  assign slot_free = free;

endmodule
