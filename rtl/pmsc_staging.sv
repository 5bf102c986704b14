// Swap staging buffers

module pmsc_staging
  import pmsc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,

  // slot allocation
  input  logic [SLICES-1:0]      stage_req,
  input  logic [SLICES-1:0]      stage_req_two,
  output logic [SLICES-1:0]      stage_gnt,
  output logic [1:0]             stage_gnt_slot_a,
  output logic [1:0]             stage_gnt_slot_b,
  output logic [STAGE_SLOTS-1:0] stage_rd_done,

  // segment writes seen on the command ports
  input  logic [SLICES-1:0]      fast_seg_wr,
  input  logic [SLICES-1:0][1:0] fast_seg_wr_slot,
  input  logic [SLICES-1:0]      slow_seg_wr,
  input  logic [SLICES-1:0][1:0] slow_seg_wr_slot,

  // fast controller
  input  logic                   swap_fast_rd_valid,
  input  logic [4:0]             swap_fast_rd_tag,
  input  logic [127:0]           swap_fast_rd_data,
  output logic                   swap_fast_rd_ready,
  output logic                   swap_fast_wr_valid,
  output logic [1:0]             swap_fast_wr_tag,
  output logic [127:0]           swap_fast_wr_data,
  input  logic                   swap_fast_wr_ready,

  // slow controller
  input  logic                   swap_slow_rd_valid,
  input  logic [4:0]             swap_slow_rd_tag,
  input  logic [127:0]           swap_slow_rd_data,
  output logic                   swap_slow_rd_ready,
  output logic                   swap_slow_wr_valid,
  output logic [1:0]             swap_slow_wr_tag,
  output logic [127:0]           swap_slow_wr_data,
  input  logic                   swap_slow_wr_ready,

  // metadata beats from the fast controller
  output logic                   meta_beat_valid,
  output logic [3:0]             meta_beat_tag,
  output logic [127:0]           meta_beat_data,

  // memory test
  input  logic                   mbist_en,
  input  logic                   mbist_ce,
  input  logic                   mbist_we,
  input  logic [7:0]             mbist_addr,
  input  logic [127:0]           mbist_wdata,
  output logic [127:0]           macro_rdata0,
  output logic [127:0]           macro_rdata1,

  output logic                   idle
);

  localparam int FAST   = 0;
  localparam int SLOW   = 1;
  localparam int BEAT_W = $clog2(SEGMENT_BEATS);

  // a read beat as buffered, numbered within its slot
  typedef struct packed {
    logic              meta;
    logic [3:0]        tag;
    logic [BEAT_W-1:0] number;
    logic [127:0]      data;
  } read_beat_t;

  // snooped segment writes
  logic [1:0][SLICES-1:0]        seg_wr_q;
  logic [1:0][SLICES-1:0][1:0]   seg_wr_slot_q;

  // slot state
  logic [STAGE_SLOTS-1:0]        slot_free;
  logic [STAGE_SLOTS-1:0]        slot_filled;
  logic [STAGE_SLOTS-1:0]        slot_release;
  logic [STAGE_SLOTS-1:0][BEAT_W-1:0] slot_beat;
  logic [STAGE_SLOTS-1:0]        fill_done;
  logic [1:0]                    fill_last;
  logic [STAGE_SLOTS-1:0]        slot_written;
  logic [1:0][SLICES-1:0]        write_start;
  logic [1:0][SLICES-1:0][1:0]   write_start_slot;

  // read paths
  logic [1:0]                    in_valid;
  read_beat_t [1:0]              in_beat;
  logic [1:0]                    in_ready_q;
  logic [1:0]                    in_push;
  logic [1:0]                    in_pop;
  logic [1:0]                    in_head_valid;
  read_beat_t [1:0]              in_head;
  logic [1:0][1:0]               in_count;
  logic [1:0][1:0]               in_count_next;
  logic [1:0][1:0]               in_slot;
  logic [1:0]                    rd_want;
  logic [1:0]                    rd_macro;
  logic [1:0][7:0]               rd_row;
  logic [1:0]                    rd_grant;

  // write paths
  logic [1:0]                    wr_want;
  logic [1:0]                    wr_macro;
  logic [1:0][7:0]               wr_row;
  logic [1:0]                    wr_grant;
  logic [1:0]                    wr_valid;
  logic [1:0][1:0]               wr_tag;
  logic [1:0][127:0]             wr_data;
  logic [1:0]                    wr_ready;
  logic [1:0]                    release_valid;
  logic [1:0][1:0]               release_slot;
  logic [1:0]                    writer_idle;

  // arbitration
  logic [1:0]                    prefer_write;
  logic                          prefer_slow;
  logic [1:0]                    pick_write;
  logic [1:0]                    pick_read;
  logic [1:0]                    pick_any;
  logic [1:0]                    pick_macro;
  logic                          clash;
  logic [1:0]                    win;

  // staging macros
  logic [1:0]                    macro_ce;
  logic [1:0]                    macro_we;
  logic [1:0][7:0]               macro_addr;
  logic [1:0][127:0]             macro_wdata;
  logic [1:0][127:0]             macro_rdata;
  logic [1:0]                    macro_user;

  // register the snooped segment writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_wr_q <= '0;
    end else begin
      seg_wr_q[FAST] <= fast_seg_wr;
      seg_wr_q[SLOW] <= slow_seg_wr;
    end
  end

  always_ff @(posedge clk) begin
    seg_wr_slot_q[FAST] <= fast_seg_wr_slot;
    seg_wr_slot_q[SLOW] <= slow_seg_wr_slot;
  end

  // allocate slots
  pmsc_stage_alloc u_alloc (
    .clk              (clk),
    .rst_n            (rst_n),
    .stage_req        (stage_req),
    .stage_req_two    (stage_req_two),
    .stage_gnt        (stage_gnt),
    .stage_gnt_slot_a (stage_gnt_slot_a),
    .stage_gnt_slot_b (stage_gnt_slot_b),
    .slot_release     (slot_release),
    .slot_free        (slot_free)
  );

  // read beats from the controllers
  assign in_valid[FAST] = swap_fast_rd_valid;
  assign in_valid[SLOW] = swap_slow_rd_valid;
  // Number the beats of each slot as they arrive, so that the staging row
  // travels with the beat and the arbitration needs no counter lookup.
  always_comb begin
    in_beat[FAST].meta   = swap_fast_rd_tag[4];
    in_beat[FAST].tag    = swap_fast_rd_tag[3:0];
    in_beat[FAST].number = slot_beat[swap_fast_rd_tag[1:0]];
    in_beat[FAST].data   = swap_fast_rd_data;
    in_beat[SLOW].meta   = swap_slow_rd_tag[4];
    in_beat[SLOW].tag    = swap_slow_rd_tag[3:0];
    in_beat[SLOW].number = slot_beat[swap_slow_rd_tag[1:0]];
    in_beat[SLOW].data   = swap_slow_rd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_beat <= '0;
    end else begin
      for (int t = 0; t < STAGE_SLOTS; t++) begin
        for (int c = 0; c < 2; c++) begin
          if (in_push[c] && !in_beat[c].meta && in_beat[c].tag[1:0] == 2'(t)) begin
            slot_beat[t] <= slot_beat[t] + 1'b1;
          end
        end
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_read
    assign in_push[c] = in_valid[c] & in_ready_q[c];

    pmsc_fifo #(
      .WIDTH ($bits(read_beat_t)),
      .DEPTH (2)
    ) u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (in_push[c]),
      .push_data  (in_beat[c]),
      .pop        (in_pop[c]),
      .head_valid (in_head_valid[c]),
      .head_data  (in_head[c]),
      .count      (in_count[c])
    );

    // Ready is the registered not-full state of the two-entry buffer, so a
    // beat offered while staging is busy waits at the controller.
    assign in_count_next[c] = in_count[c] + 2'(in_push[c]) - 2'(in_pop[c]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_ready_q[c] <= 1'b0;
      end else begin
        in_ready_q[c] <= (in_count_next[c] != 2'd2);
      end
    end

    assign in_slot[c]  = in_head[c].tag[1:0];
    assign rd_want[c]  = in_head_valid[c] & ~in_head[c].meta;
    assign rd_macro[c] = in_head[c].number[0];
    assign rd_row[c]   = {in_slot[c], in_head[c].number[BEAT_W-1:1]};

    // Metadata beats bypass the macros. The slow controller never returns
    // one, so a tag of that kind there is dropped.
    assign in_pop[c] = rd_grant[c] | (in_head_valid[c] & in_head[c].meta);
  end

  assign swap_fast_rd_ready = in_ready_q[FAST] & port_rst_n;
  assign swap_slow_rd_ready = in_ready_q[SLOW] & port_rst_n;

  assign meta_beat_valid = in_head_valid[FAST] & in_head[FAST].meta;
  assign meta_beat_tag   = in_head[FAST].tag;
  assign meta_beat_data  = in_head[FAST].data;

  // mark a slot filled after its last beat is written
  always_comb begin
    fill_done = '0;
    for (int c = 0; c < 2; c++) begin
      fill_last[c] = rd_grant[c] & (&in_head[c].number);
      if (fill_last[c]) begin
        fill_done[in_slot[c]] = 1'b1;
      end
    end
  end

  // Every move writes a segment to the memory it did not read it from, so a
  // filled slot is streamed to the other controller at once. The slice hears
  // of the slot only after its last write beat, and its SEG_WR then finds
  // all beats waiting and does not hold up the commands behind it.
  always_comb begin
    write_start      = '0;
    write_start_slot = '0;
    for (int c = 0; c < 2; c++) begin
      write_start[1 - c][0]      = fill_last[c];
      write_start_slot[1 - c][0] = in_slot[c];
    end
  end

  always_comb begin
    slot_written = '0;
    for (int c = 0; c < 2; c++) begin
      if (release_valid[c]) begin
        slot_written[release_slot[c]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_filled   <= '0;
      stage_rd_done <= '0;
    end else begin
      slot_filled   <= (slot_filled | fill_done) & ~slot_release;
      stage_rd_done <= slot_written;
    end
  end

  // write beats to the controllers
  assign wr_ready[FAST] = swap_fast_wr_ready;
  assign wr_ready[SLOW] = swap_slow_wr_ready;

  for (genvar c = 0; c < 2; c++) begin : g_write
    pmsc_stage_writer u_writer (
      .clk           (clk),
      .rst_n         (rst_n),
      .port_rst_n    (port_rst_n),
      .scan_en       (scan_en),
      .start_valid   (write_start[c]),
      .start_slot    (write_start_slot[c]),
      .slot_filled   (slot_filled),
      .fetch_want    (wr_want[c]),
      .fetch_macro   (wr_macro[c]),
      .fetch_row     (wr_row[c]),
      .fetch_grant   (wr_grant[c]),
      .macro_rdata   (macro_rdata),
      .wr_valid      (wr_valid[c]),
      .wr_tag        (wr_tag[c]),
      .wr_data       (wr_data[c]),
      .wr_ready      (wr_ready[c]),
      .release_valid (release_valid[c]),
      .release_slot  (release_slot[c]),
      .idle          (writer_idle[c])
    );
  end

  assign swap_fast_wr_valid = wr_valid[FAST];
  assign swap_fast_wr_tag   = wr_tag[FAST];
  assign swap_fast_wr_data  = wr_data[FAST];
  assign swap_slow_wr_valid = wr_valid[SLOW];
  assign swap_slow_wr_tag   = wr_tag[SLOW];
  assign swap_slow_wr_data  = wr_data[SLOW];

  // free a slot when the slice's SEG_WR for it is seen
  always_comb begin
    slot_release = '0;
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < SLICES; k++) begin
        if (seg_wr_q[c][k]) begin
          slot_release[seg_wr_slot_q[c][k]] = 1'b1;
        end
      end
    end
  end

  // Each controller path makes one staging access per cycle and alternates
  // between its read and write directions. When both paths want one macro,
  // the path that lost the last clash wins.
  for (genvar c = 0; c < 2; c++) begin : g_pick
    assign pick_write[c] = wr_want[c] & (~rd_want[c] | prefer_write[c]);
    assign pick_read[c]  = rd_want[c] & ~pick_write[c];
    assign pick_any[c]   = pick_write[c] | pick_read[c];
    assign pick_macro[c] = pick_write[c] ? wr_macro[c] : rd_macro[c];
  end

  assign clash    = pick_any[FAST] & pick_any[SLOW] & (pick_macro[FAST] == pick_macro[SLOW]);
  assign win[FAST] = pick_any[FAST] & ~(clash & prefer_slow);
  assign win[SLOW] = pick_any[SLOW] & ~(clash & ~prefer_slow);

  assign rd_grant = win & pick_read;
  assign wr_grant = win & pick_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_write <= '0;
      prefer_slow  <= 1'b0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (win[c] & rd_want[c] & wr_want[c]) begin
          prefer_write[c] <= pick_read[c];
        end
      end
      if (clash) begin
        prefer_slow <= win[FAST];
      end
    end
  end

  // drive the macro ports
  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign macro_user[m] = win[SLOW] & (pick_macro[SLOW] == 1'(m));
    assign macro_ce[m]   = (win[FAST] & (pick_macro[FAST] == 1'(m))) | macro_user[m];
    assign macro_we[m]   = pick_read[macro_user[m]];
    assign macro_addr[m] = pick_write[macro_user[m]] ? wr_row[macro_user[m]] : rd_row[macro_user[m]];
    assign macro_wdata[m] = in_head[macro_user[m]].data;

    pmsc_sram_256x128 u_stage (
      .clk         (clk),
      .test_mode   (test_mode),
      .scan_en     (scan_en),
      .ce          (macro_ce[m]),
      .we          (macro_we[m]),
      .addr        (macro_addr[m]),
      .wdata       (macro_wdata[m]),
      .rdata       (macro_rdata[m]),
      .mbist_en    (mbist_en),
      .mbist_ce    (mbist_ce),
      .mbist_we    (mbist_we),
      .mbist_addr  (mbist_addr),
      .mbist_wdata (mbist_wdata)
    );
  end

  assign macro_rdata0 = macro_rdata[0];
  assign macro_rdata1 = macro_rdata[1];

  assign idle = (&slot_free) & ~(|in_head_valid) & (&writer_idle) & ~(|seg_wr_q);

endmodule
