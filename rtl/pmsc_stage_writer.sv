// Staging write stream to one controller

module pmsc_stage_writer
  import pmsc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        port_rst_n,
  input  logic                        scan_en,

  // segment writes seen on this controller's command ports
  input  logic [SLICES-1:0]           start_valid,
  input  logic [SLICES-1:0][1:0]      start_slot,
  input  logic [STAGE_SLOTS-1:0]      slot_filled,

  // staging read
  output logic                        fetch_want,
  output logic                        fetch_macro,
  output logic [7:0]                  fetch_row,
  input  logic                        fetch_grant,
  input  logic [1:0][127:0]           macro_rdata,

  // write beats
  output logic                        wr_valid,
  output logic [1:0]                  wr_tag,
  output logic [127:0]                wr_data,
  input  logic                        wr_ready,

  output logic                        release_valid,
  output logic [1:0]                  release_slot,
  output logic                        idle
);

  // Three beats of buffer cover the read latency with a registered issue
  // decision, so the stream runs at one beat per cycle. The head sits in a
  // fixed register because it drives the port directly.
  localparam int OUT_DEPTH = 3;
  localparam int BEAT_W    = $clog2(SEGMENT_BEATS);

  typedef struct packed {
    logic [1:0]   slot;
    logic         last;
    logic [127:0] data;
  } write_beat_t;

  logic [STAGE_SLOTS-1:0][1:0] queue;
  logic [1:0]                  queue_head;
  logic [1:0]                  queue_tail;
  logic [SLICES-1:0][1:0]      position;
  logic [2:0]                  queue_count;
  logic [1:0]                  head_slot;
  logic [BEAT_W-1:0]           beat;
  logic                        last_beat;
  logic                        inflight;
  logic                        inflight_macro;
  logic                        inflight_last;
  logic [1:0]                  inflight_slot;
  logic [1:0]                  out_count;
  logic                        out_valid;
  write_beat_t                 out_beat;
  write_beat_t                 out_head;
  logic                        out_take;
  logic                        stream_clk;

  // queue the slots in the order their commands were seen
  always_comb begin
    queue_tail = 2'(queue_head + queue_count[1:0]);
    for (int k = 0; k < SLICES; k++) begin
      position[k] = queue_tail;
      queue_tail  = queue_tail + 2'(start_valid[k]);
    end
  end

  // The slot queue, the beat counter and the read in flight load only on a
  // queued slot, a granted read or in reset.
  pmsc_clock_gate u_gate_stream (
    .clk         (clk),
    .enable      (~rst_n | fetch_grant | (|start_valid)),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    for (int k = 0; k < SLICES; k++) begin
      if (start_valid[k]) begin
        queue[position[k]] <= start_slot[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_count <= '0;
    end else begin
      if (fetch_grant & last_beat) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + 3'($countones(start_valid)) - 3'(fetch_grant & last_beat);
    end
  end

  assign head_slot = queue[queue_head];
  assign last_beat = &beat;

  // read beats in address order
  assign fetch_want  = (queue_count != '0) & slot_filled[head_slot] &
                       ((3'(out_count) + 3'(inflight)) < 3'(OUT_DEPTH));
  assign fetch_macro = beat[0];
  assign fetch_row   = {head_slot, beat[BEAT_W-1:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= 1'b0;
    end else begin
      inflight <= fetch_grant;
    end
  end

  always_ff @(posedge stream_clk) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (fetch_grant) begin
      beat <= beat + 1'b1;
    end
  end

  always_ff @(posedge stream_clk) begin
    if (fetch_grant) begin
      inflight_macro <= fetch_macro;
      inflight_last  <= last_beat;
      inflight_slot  <= head_slot;
    end
  end

  // buffer beats for the port
  assign out_beat.slot = inflight_slot;
  assign out_beat.last = inflight_last;
  assign out_beat.data = macro_rdata[inflight_macro];

  pmsc_shift_fifo #(
    .WIDTH ($bits(write_beat_t)),
    .DEPTH (OUT_DEPTH)
  ) u_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (inflight),
    .push_data  (out_beat),
    .pop        (out_take),
    .head_valid (out_valid),
    .head_data  (out_head),
    .count      (out_count)
  );

  assign out_take = out_valid & wr_ready;

  assign wr_valid = out_valid & port_rst_n;
  assign wr_tag   = out_valid ? out_head.slot : 2'b00;
  assign wr_data  = out_head.data;

  // free the slot after its last beat
  assign release_valid = out_take & out_head.last;
  assign release_slot  = out_head.slot;

  assign idle = (queue_count == '0) & ~inflight & ~out_valid;

endmodule
