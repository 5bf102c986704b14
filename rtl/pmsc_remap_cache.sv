// Remap cache ways and write buffer

module pmsc_remap_cache
  import pmsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // lookup issued in cycle 4
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_set,
  input  logic [10:0] lookup_tag,

  // cycle 6 result
  output logic [31:0] way_data [WAYS],
  output logic [3:0]  way_hit,
  output logic [25:0] hit_data,

  // entry write port
  input  logic        write_possible,
  input  logic        write_valid,
  input  logic        write_must,
  input  logic [7:0]  write_set,
  input  logic [1:0]  write_way,
  input  logic [31:0] write_data,
  output logic        buffer_full,
  output logic        buffer_room,

  // error injection
  input  logic        inject_arm,
  input  logic [31:0] inject_mask,

  // post-reset clear and memory test
  output logic        ready,
  input  logic        mbist_quiesce,
  input  logic        mbist_start,
  input  logic        mbist_pattern,
  output logic        mbist_busy,
  output logic        mbist_done,
  output logic [3:0]  mbist_fail
);

  localparam int BUFFER_DEPTH = 4;

  // write buffer
  logic [BUFFER_DEPTH-1:0] buffer_valid;
  logic [7:0]              buffer_set  [BUFFER_DEPTH];
  logic [1:0]              buffer_way  [BUFFER_DEPTH];
  logic [31:0]             buffer_data [BUFFER_DEPTH];

  logic [BUFFER_DEPTH-1:0] write_match;
  logic [BUFFER_DEPTH-1:0] write_slot;
  logic [BUFFER_DEPTH-1:0] free_slot;
  logic [2:0]              free_count;
  logic                    write_accept;
  logic                    inject_armed;
  logic                    inject_now;
  logic [31:0]             stored_data;

  logic                    drain;
  logic [BUFFER_DEPTH-1:0] drain_slot;
  logic [3:0]              drain_way;
  logic [1:0]              drain_index [WAYS];

  // macro ports
  logic [3:0]              macro_ce;
  logic [3:0]              macro_we;
  logic [7:0]              macro_addr  [WAYS];
  logic [31:0]             macro_wdata [WAYS];
  logic [31:0]             macro_rdata [WAYS];

  // post-reset clear
  logic                    clearing;
  logic [7:0]              clear_row;

  // lookup pipeline
  logic                    read_valid;
  logic [10:0]             read_tag;
  logic [3:0]              bypass_valid;
  logic [31:0]             bypass_data [WAYS];
  logic [31:0]             merged [WAYS];
  logic [3:0]              hit_next;
  logic [25:0]             hit_next_data;

  // memory test engine
  logic                    engine_en;
  logic                    engine_ce;
  logic                    engine_we;
  logic [7:0]              engine_addr;
  logic [31:0]             engine_wdata;
  logic [127:0]            engine_rdata;

  // find a matching or free buffer slot
  always_comb begin
    write_match = '0;
    free_slot   = '0;
    free_count  = '0;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      write_match[e] = buffer_valid[e] & (buffer_set[e] == write_set) & (buffer_way[e] == write_way);
      free_count     = free_count + 3'(~buffer_valid[e]);
    end
    for (int e = BUFFER_DEPTH - 1; e >= 0; e--) begin
      if (!buffer_valid[e]) begin
        free_slot    = '0;
        free_slot[e] = 1'b1;
      end
    end
  end

  // A counter-only write keeps one slot spare, so a slot, dirty, mode or
  // scrub write always finds room.
  always_comb begin
    write_slot = '0;
    if (write_valid) begin
      if (|write_match) begin
        write_slot = write_match;
      end else if (write_must || (free_count >= 3'd2)) begin
        write_slot = free_slot;
      end
    end
  end

  // Injection waits for a write of a valid entry, so a dropped way does not take it.
  assign write_accept = |write_slot;
  assign inject_now   = inject_armed & write_accept & write_data[ENT_VALID];
  assign stored_data  = inject_now ? (write_data ^ inject_mask) : write_data;
  assign buffer_full  = (free_count == 3'd0);
  assign buffer_room  = (free_count >= 3'd2);

  // Drain one entry per way when no lookup holds the macros, because
  // each way is a macro of its own.
  always_comb begin
    drain_slot = '0;
    drain_way  = '0;
    for (int w = 0; w < WAYS; w++) begin
      drain_index[w] = '0;
      for (int e = BUFFER_DEPTH - 1; e >= 0; e--) begin
        if (buffer_valid[e] && (buffer_way[e] == 2'(w))) begin
          drain_index[w] = 2'(e);
          drain_way[w]   = 1'b1;
        end
      end
      if (drain_way[w]) begin
        drain_slot[drain_index[w]] = 1'b1;
      end
    end
  end

  assign drain = ~clearing & ~lookup_valid & (|buffer_valid);

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_start) begin
      buffer_valid <= '0;
      inject_armed <= 1'b0;
    end else begin
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        if (write_slot[e]) begin
          buffer_valid[e] <= 1'b1;
        end else if (drain && drain_slot[e]) begin
          buffer_valid[e] <= 1'b0;
        end
      end
      if (inject_arm) begin
        inject_armed <= 1'b1;
      end else if (inject_now) begin
        inject_armed <= 1'b0;
      end
    end
  end

  // A slot is written only when it matches or is the first free one, and
  // only in a cycle whose registered state allows an entry write. The slot's
  // own select comes too late through the write port's arbitration to
  // drive a gate, so the gate takes that earlier cover instead.
  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_slot
    logic        slot_clk;
    logic [7:0]  set_r;
    logic [1:0]  way_r;
    logic [31:0] data_r;

    pmsc_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (write_possible & (buffer_valid[e] | free_slot[e])),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    // Each slot's registers stand in its own block, under its own gated
    // clock, so that no reader takes the arrays for memories.
    always_ff @(posedge slot_clk) begin
      if (write_slot[e]) begin
        set_r  <= write_set;
        way_r  <= write_way;
        data_r <= stored_data;
      end
    end

    assign buffer_set[e]  = set_r;
    assign buffer_way[e]  = way_r;
    assign buffer_data[e] = data_r;
  end

  // clear every row after reset
  logic clear_clk;

  pmsc_clock_gate u_gate_clear (
    .clk         (clk),
    .enable      (~rst_n | clearing),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (!rst_n) begin
      clearing  <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'hFF) begin
        clearing <= 1'b0;
      end
    end
  end

  assign ready = ~clearing;

  // drive the macros in cycle 5
  always_comb begin
    macro_ce = '0;
    macro_we = '0;
    for (int w = 0; w < WAYS; w++) begin
      macro_addr[w]  = lookup_set;
      macro_wdata[w] = '0;
      if (clearing) begin
        macro_ce[w]   = 1'b1;
        macro_we[w]   = 1'b1;
        macro_addr[w] = clear_row;
      end else if (lookup_valid) begin
        macro_ce[w] = 1'b1;
      end else if (drain && drain_way[w]) begin
        macro_ce[w]    = 1'b1;
        macro_we[w]    = 1'b1;
        macro_addr[w]  = buffer_set[drain_index[w]];
        macro_wdata[w] = buffer_data[drain_index[w]];
      end
    end
  end

  // The write landing at the end of cycle 5 is taken into the bypass as
  // well, because the buffer copy it updates is sampled in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup_valid & ~clearing;
    end
  end

  logic lookup_clk;

  pmsc_clock_gate u_gate_lookup (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    if (lookup_valid) begin
      read_tag <= lookup_tag;
      for (int w = 0; w < WAYS; w++) begin
        bypass_valid[w] <= 1'b0;
        bypass_data[w]  <= '0;
        for (int e = 0; e < BUFFER_DEPTH; e++) begin
          if (buffer_valid[e] && (buffer_set[e] == lookup_set) && (buffer_way[e] == 2'(w))) begin
            bypass_valid[w] <= 1'b1;
            bypass_data[w]  <= buffer_data[e];
          end
        end
        if (write_valid && (write_set == lookup_set) && (write_way == 2'(w))) begin
          bypass_valid[w] <= 1'b1;
          bypass_data[w]  <= stored_data;
        end
      end
    end
  end

  // merge the bypass, compare raw tags and select the way in cycle 6
  always_comb begin
    hit_next_data = '0;
    for (int w = 0; w < WAYS; w++) begin
      merged[w]     = bypass_valid[w] ? bypass_data[w] : macro_rdata[w];
      hit_next[w]   = merged[w][ENT_VALID] & (merged[w][ENT_TAG_LO +: 11] == read_tag);
      hit_next_data = hit_next_data | (merged[w][25:0] & {26{hit_next[w]}});
    end
  end

  logic result_clk;

  pmsc_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (read_valid) begin
      for (int w = 0; w < WAYS; w++) begin
        way_data[w] <= merged[w];
      end
      way_hit  <= hit_next;
      hit_data <= hit_next_data;
    end
  end

  // way macros
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    pmsc_sram_256x32 u_way (
      .clk         (clk),
      .test_mode   (test_mode),
      .scan_en     (scan_en),
      .ce          (macro_ce[w]),
      .we          (macro_we[w]),
      .addr        (macro_addr[w]),
      .wdata       (macro_wdata[w]),
      .rdata       (macro_rdata[w]),
      .mbist_en    (engine_en),
      .mbist_ce    (engine_ce),
      .mbist_we    (engine_we),
      .mbist_addr  (engine_addr),
      .mbist_wdata (engine_wdata)
    );

    assign engine_rdata[32*w +: 32] = macro_rdata[w];
  end

  pmsc_mbist_engine #(
    .ADDR_W (8),
    .DATA_W (32),
    .COUNT  (WAYS)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (mbist_start),
    .pattern   (mbist_pattern),
    .busy      (mbist_busy),
    .done      (mbist_done),
    .fail      (mbist_fail),
    .mem_en    (engine_en),
    .mem_ce    (engine_ce),
    .mem_we    (engine_we),
    .mem_addr  (engine_addr),
    .mem_wdata (engine_wdata),
    .mem_rdata (engine_rdata)
  );

endmodule
