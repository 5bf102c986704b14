// Remap entry fetch table

module pmsc_miss_table
  import pmsc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // allocation in cycle 8
  input  logic               alloc,
  input  logic [20:0]        alloc_group,
  input  logic [1:0]         alloc_way,
  output logic               alloc_ready,
  output logic [1:0]         alloc_fetch,

  // ways held for fills in one set, for cycle 6 and again for cycle 7
  input  logic [7:0]         query_set,
  output logic [3:0]         query_ways,
  input  logic [7:0]         check_set,
  output logic [3:0]         check_ways,

  // metadata read command
  output logic               read_valid,
  output logic [55:0]        read_command,
  input  logic               read_grant,

  // metadata beats
  input  logic               meta_valid,
  input  logic [1:0]         meta_fetch,
  input  logic [1:0]         meta_beat,
  input  logic [127:0]       meta_data,

  // entry install
  output logic               install_valid,
  output logic [7:0]         install_set,
  output logic [1:0]         install_way,
  output logic [31:0]        install_data,
  input  logic               install_grant,
  output logic [FETCHES-1:0] fetch_finish,

  // check results
  input  logic               check_hold,
  output logic               ecc_corrected,
  output logic               ecc_uncorrected,
  output logic               busy
);

  typedef enum logic [2:0] {
    FREE,
    ISSUE,
    RETURN,
    CHECK,
    INSTALL
  } fetch_state_t;

  fetch_state_t       state [FETCHES];
  logic [20:0]        group [FETCHES];
  logic [1:0]         way   [FETCHES];
  logic [31:0]        word  [FETCHES];

  logic [FETCHES-1:0] is_free;
  logic [FETCHES-1:0] is_issue;
  logic [FETCHES-1:0] is_check;
  logic [FETCHES-1:0] is_install;
  logic [1:0]         issue_pick;
  logic [1:0]         check_pick;
  logic [1:0]         install_pick;

  logic [31:0]        check_word;
  logic               check_error;
  logic               check_single;
  logic [31:0]        check_corrected;
  logic               check_go;
  logic [25:0]        install_fields;

  always_comb begin
    for (int f = 0; f < FETCHES; f++) begin
      is_free[f]    = (state[f] == FREE);
      is_issue[f]   = (state[f] == ISSUE);
      is_check[f]   = (state[f] == CHECK);
      is_install[f] = (state[f] == INSTALL);
    end
  end

  // Return the index of the lowest set bit.
  function automatic logic [1:0] lowest(input logic [FETCHES-1:0] bits);
    logic [1:0] index;
    index = '0;
    for (int f = FETCHES - 1; f >= 0; f--) begin
      if (bits[f]) begin
        index = 2'(f);
      end
    end
    return index;
  endfunction

  assign issue_pick   = lowest(is_issue);
  assign check_pick   = lowest(is_check);
  assign install_pick = lowest(is_install);

  assign alloc_ready = |is_free;
  assign alloc_fetch = lowest(is_free);
  assign busy        = ~(&is_free);

  // find the ways of the set that wait for a fill
  always_comb begin
    query_ways = '0;
    check_ways = '0;
    for (int f = 0; f < FETCHES; f++) begin
      if (!is_free[f] && (group[f][9:2] == query_set)) begin
        query_ways[way[f]] = 1'b1;
      end
      if (!is_free[f] && (group[f][9:2] == check_set)) begin
        check_ways[way[f]] = 1'b1;
      end
    end
  end

  // read metadata line {g[1:0], g[20:6]} with read tag {1, g[1:0], fetch}
  assign read_valid   = |is_issue;
  assign read_command = {OP_META_RD, group[issue_pick][1:0], group[issue_pick][20:6],
                         6'd0, 1'b1, group[issue_pick][1:0], issue_pick, 25'd0};

  // check one returned entry per cycle
  assign check_word = word[check_pick];
  assign check_go   = (|is_check) & ~check_hold;

  pmsc_secded_decode u_check (
    .entry     (check_word),
    .error     (check_error),
    .single    (check_single),
    .corrected (check_corrected)
  );

  // rebuild the entry as valid with the group's tag and fresh check bits
  assign install_fields = {1'b1, group[install_pick][20:10], word[install_pick][ENT_TAG_LO-1:0]};
  assign install_valid  = |is_install;
  assign install_set    = group[install_pick][9:2];
  assign install_way    = way[install_pick];
  assign install_data   = {secded_check(install_fields), install_fields};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int f = 0; f < FETCHES; f++) begin
        state[f] <= FREE;
      end
      ecc_corrected   <= 1'b0;
      ecc_uncorrected <= 1'b0;
      fetch_finish    <= '0;
    end else begin
      ecc_corrected   <= check_go & check_error & check_single;
      ecc_uncorrected <= check_go & check_error & ~check_single;
      fetch_finish    <= '0;
      for (int f = 0; f < FETCHES; f++) begin
        case (state[f])
          FREE: begin
            if (alloc && (alloc_fetch == 2'(f))) begin
              state[f] <= ISSUE;
            end
          end
          ISSUE: begin
            if (read_grant && (issue_pick == 2'(f))) begin
              state[f] <= RETURN;
            end
          end
          RETURN: begin
            if (meta_valid && (meta_fetch == 2'(f)) && (meta_beat == 2'd3)) begin
              state[f] <= CHECK;
            end
          end
          CHECK: begin
            if (check_go && (check_pick == 2'(f))) begin
              state[f] <= (check_error && !check_single) ? ISSUE : INSTALL;
            end
          end
          INSTALL: begin
            if (install_grant && (install_pick == 2'(f))) begin
              state[f]        <= FREE;
              fetch_finish[f] <= 1'b1;
            end
          end
          default: begin
            state[f] <= FREE;
          end
        endcase
      end
    end
  end

  // The returned word is clocked through the whole return and check, because
  // the beat's valid arrives from a port too late to drive a gate.
  for (genvar f = 0; f < FETCHES; f++) begin : g_fetch
    logic        entry_clk;
    logic        word_clk;
    logic [20:0] group_r;
    logic [1:0]  way_r;
    logic [31:0] word_r;

    pmsc_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (alloc & is_free[f] & (alloc_fetch == 2'(f))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    pmsc_clock_gate u_gate_word (
      .clk         (clk),
      .enable      ((state[f] == RETURN) | is_check[f]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    // Each fetch's registers stand in its own block, under its own gated
    // clocks, so that no reader takes the arrays for memories.
    always_ff @(posedge entry_clk) begin
      if (alloc && is_free[f] && (alloc_fetch == 2'(f))) begin
        group_r <= alloc_group;
        way_r   <= alloc_way;
      end
    end

    // Lane g[5:2] is word g[3:2] of beat g[5:4].
    always_ff @(posedge word_clk) begin
      if (state[f] == RETURN && meta_valid && (meta_fetch == 2'(f)) && (meta_beat == group[f][5:4])) begin
        word_r <= meta_data[32 * group[f][3:2] +: 32];
      end
      if (check_go && (check_pick == 2'(f))) begin
        word_r <= check_corrected;
      end
    end

    assign group[f] = group_r;
    assign way[f]   = way_r;
    assign word[f]  = word_r;
  end

endmodule
