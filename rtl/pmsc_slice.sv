// Pandeiro-MSC slice

module pmsc_slice
  import pmsc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // dispatch
  input  logic         disp_valid,
  input  logic         disp_sweep,
  input  logic         disp_error,
  input  logic         disp_write,
  input  logic [28:0]  disp_line,
  input  logic [24:0]  disp_tag,
  input  logic [3:0]   disp_region,
  output logic         disp_credit,

  // commands
  output logic         cmd_fast_valid,
  output logic [55:0]  cmd_fast_data,
  input  logic         cmd_fast_credit,
  output logic         cmd_slow_valid,
  output logic [55:0]  cmd_slow_data,
  input  logic         cmd_slow_credit,

  // staging
  output logic         stage_req,
  output logic         stage_req_two,
  input  logic         stage_gnt,
  input  logic [1:0]   stage_gnt_slot_a,
  input  logic [1:0]   stage_gnt_slot_b,
  input  logic [3:0]   stage_rd_done,

  // metadata return
  input  logic         meta_valid,
  input  logic [1:0]   meta_fetch,
  input  logic [1:0]   meta_beat,
  input  logic [127:0] meta_data,

  // sweep
  output logic         sweep_done,

  // configuration
  input  logic [8:0]   cfg_threshold,
  input  logic         cfg_inject_arm,
  input  logic [31:0]  cfg_inject_mask,

  // status
  output logic         stat_ready,
  output logic         stat_idle,
  output logic         stat_illegal,
  output logic         stat_ecc_corr,
  output logic         stat_ecc_uncorr,

  // memory test
  input  logic         mbist_quiesce,
  input  logic         mbist_start,
  input  logic         mbist_pattern,
  output logic         mbist_done,
  output logic [3:0]   mbist_fail
);

  // queue payload layout
  localparam int PAYLOAD_W = 61;
  localparam int P_TAG     = 29;
  localparam int P_REGION  = 54;
  localparam int P_WRITE   = 58;
  localparam int P_ERROR   = 59;
  localparam int P_SWEEP   = 60;
  localparam int INDEX_W   = $clog2(QUEUE_DEPTH);

  // cycle 3 input register
  logic                 c3_valid;
  logic [PAYLOAD_W-1:0] c3_payload;

  // cycle 4 issue
  logic                 ready;
  logic                 issue_hold;
  logic                 c4_valid;
  logic [INDEX_W-1:0]   c4_index;
  logic [PAYLOAD_W-1:0] c4_payload;
  logic                 queue_empty;

  // cycles 5 and 6
  logic                 c5_valid;
  logic [INDEX_W-1:0]   c5_index;
  logic [PAYLOAD_W-1:0] c5_payload;
  logic                 c6_valid;
  logic [INDEX_W-1:0]   c6_index;
  logic [PAYLOAD_W-1:0] c6_payload;
  logic [3:0]           c6_locked;
  logic                 c6_forward_near;
  logic                 c6_forward_far;
  logic [3:0]           fill_ways;
  logic [3:0]           move_ways;

  // remap cache
  logic [31:0]          way_data [WAYS];
  logic [3:0]           way_hit;
  logic [25:0]          hit_data;
  logic                 write_possible;
  logic                 write_valid;
  logic                 write_must;
  logic [7:0]           write_set;
  logic [1:0]           write_way;
  logic [31:0]          write_data;
  logic                 buffer_full;
  logic                 buffer_room;
  logic                 mbist_busy;

  // cycle 7 decode
  logic [2:0]           member;
  logic [20:0]          group;
  logic                 request_error;
  logic                 hit;
  logic [1:0]           hit_way;
  logic [25:0]          entry;
  logic [2:0]           slot;
  logic                 mode;
  logic                 dirty;
  logic [8:0]           counter;
  logic [8:0]           counter_next;
  logic                 illegal;
  logic                 in_fast;
  logic [2:0]           slow_member;
  logic [2:0]           opcode;
  logic [55:0]          command;
  logic                 counted;
  logic [1:0]           policy;
  logic                 move;
  logic                 dirty_set;
  logic [3:0]           way_error;
  logic [3:0]           way_single;
  logic [31:0]          way_corrected [WAYS];
  logic [1:0]           scrub_way;
  logic [3:0]           free_ways;
  logic [3:0]           open_ways;
  logic [1:0]           victim_way;
  logic                 victim_found;
  logic [1:0]           victim_turn;

  // cycle 7 register
  logic                 c7_valid;
  logic [INDEX_W-1:0]   c7_index;
  logic [20:0]          c7_group;
  logic [2:0]           c7_member;
  logic                 c7_hit;
  logic [1:0]           c7_hit_way;
  logic                 c7_need_entry;
  logic                 c7_error;
  logic                 c7_scrub_single;
  logic [1:0]           c7_scrub_way;
  logic [31:0]          c7_scrub_data;
  logic                 c7_victim_found;
  logic [1:0]           c7_victim_way;
  logic                 c7_victim_valid;
  logic [10:0]          c7_victim_tag;
  logic                 c7_victim_locked;
  logic                 c7_sweep;
  logic                 c7_sweep_same;
  logic                 c7_target;
  logic                 c7_slow;
  logic [55:0]          c7_command;
  logic                 c7_illegal;
  logic                 c7_dirty_set;
  logic                 c7_update;
  logic [25:0]          c7_fields;
  logic                 c7_move;
  logic                 last_update_valid;
  logic [25:0]          last_update_fields;

  // cycle 8 outcome
  logic                 do_scrub;
  logic                 do_miss;
  logic                 do_sweep;
  logic                 do_request;
  logic                 fetch_start;
  logic                 sweep_same;
  logic                 sweep_start;
  logic                 sweep_wait;
  logic                 sweep_parked;
  logic [INDEX_W:0]     sweep_items;
  logic                 sweep_running;
  logic                 sweep_last;
  logic                 miss_blocked;
  logic                 victim_taken;
  logic [3:0]           fill_ways_check;
  logic                 victim_drop;
  logic [18:0]          victim_group;
  logic [18:0]          fill_group;
  logic [18:0]          flight_group [3];
  logic [2:0]           flight_stale;
  logic                 meta_send;
  logic                 send;
  logic                 move_start;
  logic                 retire;
  logic                 replay;
  logic                 squash;
  logic                 squash_all;
  logic                 late_all;
  logic                 issue_behind;
  logic [QUEUE_DEPTH-1:0] killed;
  logic                 kill5;
  logic                 kill6;
  logic                 kill7;
  logic [QUEUE_DEPTH-1:0] unflight;
  logic [FETCHES-1:0]   fetch_wait;
  logic [5:0]           fields_check;
  logic [55:0]          meta_command;

  // ports, fetches and moves
  logic                 fast_pipe_valid;
  logic [55:0]          fast_pipe_command;
  logic                 fast_side_valid;
  logic [55:0]          fast_side_command;
  logic                 fast_side_grant;
  logic                 fast_starved;
  logic                 fast_credit;
  logic                 fast_full;
  logic                 slow_side_grant;
  logic                 slow_starved;
  logic                 slow_credit;
  logic                 slow_full;

  logic                 fetch_ready;
  logic [1:0]           fetch_id;
  logic                 fetch_read_valid;
  logic [55:0]          fetch_read_command;
  logic                 fetch_install_valid;
  logic [7:0]           fetch_install_set;
  logic [1:0]           fetch_install_way;
  logic [31:0]          fetch_install_data;
  logic                 fetch_install_grant;
  logic [FETCHES-1:0]   fetch_finish;
  logic                 fetch_corrected;
  logic                 fetch_uncorrected;
  logic                 fetch_busy;

  logic                 move_busy;
  logic [20:0]          move_group;
  logic [1:0]           move_way;
  logic                 move_fast_valid;
  logic [55:0]          move_fast_command;
  logic                 move_slow_valid;
  logic [55:0]          move_slow_command;
  logic                 move_install_valid;
  logic [7:0]           move_install_set;
  logic [1:0]           move_install_way;
  logic [31:0]          move_install_data;
  logic                 move_install_grant;
  logic                 move_finish;
  logic                 move_sweep_done;

  logic                 install_ok;
  logic                 install_go;
  logic                 scrub_single;
  logic                 scrub_double;

  // register the dispatched item in cycle 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= disp_valid & ready;
    end
  end

  always_ff @(posedge clk) begin
    if (disp_valid) begin
      c3_payload <= {disp_sweep, disp_error, disp_write, disp_region, disp_tag, disp_line};
    end
  end

  // write the queue, compare hazards and issue in cycle 4
  assign issue_hold = ~ready | mbist_busy | buffer_full | fast_starved | slow_starved
                    | ((fetch_install_valid | move_install_valid) & ~buffer_room);

  pmsc_req_queue #(
    .PAYLOAD_W (PAYLOAD_W),
    .INDEX_W   (INDEX_W),
    .SWEEP_BIT (P_SWEEP)
  ) u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .arrive_valid   (c3_valid),
    .arrive_payload (c3_payload),
    .issue_hold     (issue_hold),
    .issue_valid    (c4_valid),
    .issue_index    (c4_index),
    .issue_payload  (c4_payload),
    .move_active    (move_busy),
    .move_group     (move_group),
    .move_finish    (move_finish),
    .fetch_finish   (fetch_finish),
    .resource_free  (install_go),
    .fast_open      (fast_credit),
    .slow_open      (slow_credit),
    .unflight       (unflight),
    .killed         (killed),
    .issue_behind   (issue_behind),
    .retire         (retire),
    .replay         (replay),
    .event_index    (c7_index),
    .wait_fetch     (fetch_wait),
    .wait_move      (sweep_wait),
    .wait_resource  (miss_blocked),
    .wait_fast      (do_request & (c7_dirty_set | ~c7_slow) & ~fast_credit),
    .wait_slow      (do_request & ~c7_dirty_set & c7_slow & ~slow_credit),
    .mark_group     (move_start | sweep_start),
    .disp_credit    (disp_credit),
    .empty          (queue_empty)
  );

  // carry the request beside the cache in cycles 5 and 6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c5_valid <= 1'b0;
      c6_valid <= 1'b0;
    end else begin
      c5_valid <= c4_valid & ~kill5;
      c6_valid <= c5_valid & ~kill6;
    end
  end

  // find the ways of the set held by the move
  always_comb begin
    move_ways = '0;
    if (move_busy && (move_group[9:2] == c5_payload[14:7])) begin
      move_ways[move_way] = 1'b1;
    end
  end

  // The request one ahead writes its entry at the end of this request's
  // cycle 7, and the one two ahead at the end of cycle 6; both are
  // forwarded in cycle 7 when the group matches.
  always_ff @(posedge clk) begin
    c5_index        <= c4_index;
    c5_payload      <= c4_payload;
    c6_index        <= c5_index;
    c6_payload      <= c5_payload;
    c6_locked       <= fill_ways | move_ways;
    c6_forward_near <= c6_valid & (|way_hit) & (c5_payload[25:5] == c6_payload[25:5]);
    c6_forward_far  <= c7_valid & c7_hit & (c5_payload[25:5] == c7_group);
  end

  pmsc_remap_cache u_cache (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .lookup_valid  (c4_valid),
    .lookup_set    (c4_payload[14:7]),
    .lookup_tag    (c4_payload[25:15]),
    .way_data      (way_data),
    .way_hit       (way_hit),
    .hit_data      (hit_data),
    .write_possible (write_possible),
    .write_valid   (write_valid),
    .write_must    (write_must),
    .write_set     (write_set),
    .write_way     (write_way),
    .write_data    (write_data),
    .buffer_full   (buffer_full),
    .buffer_room   (buffer_room),
    .inject_arm    (cfg_inject_arm),
    .inject_mask   (cfg_inject_mask),
    .ready         (ready),
    .mbist_quiesce (mbist_quiesce),
    .mbist_start   (mbist_start),
    .mbist_pattern (mbist_pattern),
    .mbist_busy    (mbist_busy),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // check SEC-DED on all four ways in cycle 7
  for (genvar w = 0; w < WAYS; w++) begin : g_check
    logic check_error;

    pmsc_secded_decode u_decode (
      .entry     (way_data[w]),
      .error     (check_error),
      .single    (way_single[w]),
      .corrected (way_corrected[w])
    );

    assign way_error[w] = way_data[w][ENT_VALID] & check_error;
  end

  always_comb begin
    scrub_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_error[w]) begin
        scrub_way = 2'(w);
      end
    end
  end

  // take the newest copy of the hit entry
  assign hit = |way_hit;

  always_comb begin
    hit_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (way_hit[w]) begin
        hit_way = hit_way | 2'(w);
      end
    end
  end

  always_comb begin
    if (c6_forward_near) begin
      entry = c7_fields;
    end else if (c6_forward_far && last_update_valid) begin
      entry = last_update_fields;
    end else begin
      entry = hit_data;
    end
  end

  // locate the member
  assign member        = c6_payload[28:26];
  assign group         = c6_payload[25:5];
  assign slot          = entry[ENT_SLOT_LO +: 3];
  assign dirty         = entry[ENT_DIRTY];
  assign mode          = entry[ENT_MODE];
  assign counter       = entry[ENT_COUNTER_LO +: 9];
  assign request_error = c6_payload[P_ERROR] | (member > 3'd4);
  assign illegal       = request_error | (mode & (member == 3'd0));
  assign in_fast       = ((slot != 3'd0) & (member == slot)) | (~mode & (member == 3'd0) & (slot == 3'd0));
  assign slow_member   = (~mode & (member == 3'd0)) ? slot : member;
  assign opcode        = c6_payload[P_WRITE] ? OP_WR : OP_RD;

  always_comb begin
    if (illegal) begin
      command = {OP_ERR, c6_payload[27:0], c6_payload[P_TAG +: 25]};
    end else if (in_fast) begin
      command = {opcode, 2'b00, group, c6_payload[4:0], c6_payload[P_TAG +: 25]};
    end else begin
      command = {opcode, 2'(slow_member - 3'd1), group, c6_payload[4:0], c6_payload[P_TAG +: 25]};
    end
  end

  // count accesses to slow members and decide a move
  assign policy       = c6_payload[P_REGION + 2 +: 2];
  assign counted      = hit & ~illegal & ~in_fast & ~c6_payload[P_SWEEP];
  assign counter_next = (counted && (counter != 9'h1FF)) ? (counter + 9'd1) : counter;
  assign move         = counted
                      & ((policy == POLICY_THRESHOLD) | (policy == POLICY_EAGER))
                      & ~c6_payload[P_REGION + RGN_SWEEP]
                      & (mode == c6_payload[P_REGION + RGN_MODE])
                      & (cfg_threshold != 9'd0)
                      & ~move_busy
                      & ~sweep_parked
                      & ~mbist_quiesce
                      & ((policy == POLICY_EAGER) | (counter_next >= cfg_threshold));

  // detect a write to the clean copy of a cache group
  assign dirty_set = hit & ~illegal & ~c6_payload[P_SWEEP] & mode & in_fast & c6_payload[P_WRITE] & ~dirty;

  // Replace an invalid way first, else the next way in turn after the
  // last victim; ways held by a fill or the move are never chosen.
  assign free_ways = ~c6_locked & ~{way_data[3][ENT_VALID], way_data[2][ENT_VALID],
                                    way_data[1][ENT_VALID], way_data[0][ENT_VALID]};
  assign open_ways = ~c6_locked;

  always_comb begin
    victim_found = |open_ways;
    victim_way   = victim_turn;
    for (int i = WAYS - 1; i >= 0; i--) begin
      if (open_ways[2'(victim_turn + 2'(i))]) begin
        victim_way = 2'(victim_turn + 2'(i));
      end
    end
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (free_ways[w]) begin
        victim_way = 2'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c7_valid <= 1'b0;
    end else begin
      c7_valid <= c6_valid & ~kill7;
    end
  end

  always_ff @(posedge clk) begin
    c7_index        <= c6_index;
    c7_group        <= group;
    c7_member       <= member;
    c7_hit          <= hit;
    c7_hit_way      <= hit_way;
    c7_need_entry   <= ~request_error;
    c7_error        <= |way_error;
    c7_scrub_single <= way_single[scrub_way];
    c7_scrub_way    <= scrub_way;
    c7_scrub_data   <= way_single[scrub_way] ? way_corrected[scrub_way] : 32'd0;
    c7_victim_found <= victim_found;
    c7_victim_way   <= victim_way;
    c7_victim_valid <= way_data[victim_way][ENT_VALID];
    c7_victim_tag   <= way_data[victim_way][ENT_TAG_LO +: 11];
    c7_victim_locked <= fill_ways_check[victim_way]
                      | (fetch_start & (c7_group[9:2] == group[9:2]) & (c7_victim_way == victim_way));
    c7_sweep        <= c6_payload[P_SWEEP];
    c7_sweep_same   <= (mode == c6_payload[P_REGION + RGN_MODE]);
    c7_target       <= c6_payload[P_REGION + RGN_MODE];
    c7_slow         <= illegal | ~in_fast;
    c7_command      <= command;
    c7_illegal      <= illegal;
    c7_dirty_set    <= dirty_set;
    c7_update       <= counted;
    c7_fields       <= {entry[25:ENT_DIRTY + 1], dirty | dirty_set, mode, counter_next};
    c7_move         <= move;
  end

  // classify the request in cycle 8
  assign do_scrub   = c7_valid & c7_error;
  assign do_miss    = c7_valid & ~c7_error & c7_need_entry & ~c7_hit;
  assign do_sweep   = c7_valid & ~c7_error & c7_sweep & c7_hit;
  assign do_request = c7_valid & ~c7_error & ~c7_sweep & (c7_hit | ~c7_need_entry);

  // A victim chosen before a fetch or move of the set took that way is
  // chosen again on a fresh lookup. The fetch check is made a cycle early
  // against the miss table and the fetch starting then.
  assign victim_taken = c7_victim_locked
                      | (move_busy & (move_group[9:2] == c7_group[9:2]) & (move_way == c7_victim_way));
  assign miss_blocked = do_miss & ~(fetch_ready & c7_victim_found);
  assign fetch_start  = do_miss & fetch_ready & c7_victim_found & ~victim_taken;
  assign sweep_same  = do_sweep & c7_sweep_same;
  assign sweep_start = do_sweep & ~c7_sweep_same & ~move_busy;
  assign sweep_wait  = do_sweep & ~c7_sweep_same & move_busy;
  assign meta_send   = do_request & c7_dirty_set & fast_credit;
  assign send        = do_request & ~c7_dirty_set & (c7_slow ? slow_credit : fast_credit);
  assign move_start  = send & c7_move & ~move_busy;

  assign retire = sweep_same | sweep_start | send;

  // Start no new move from the first sweep item of a mode change until the
  // slice's last group of the region is done, because the sweep walks the
  // groups in order and a move that starts between two sweep items would
  // hold up every slice. The last group of a slice has index bits [8:2]
  // all set, and it can finish before an older sweep item.
  assign sweep_last = (sweep_same & (&c7_group[8:2])) | (move_sweep_done & (&move_group[8:2]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_items   <= '0;
      sweep_running <= 1'b0;
    end else begin
      sweep_items <= sweep_items + (INDEX_W + 1)'(c3_valid & c3_payload[P_SWEEP])
                                 - (INDEX_W + 1)'(sweep_same | move_sweep_done);
      if (c3_valid && c3_payload[P_SWEEP]) begin
        sweep_running <= 1'b1;
      end else if (sweep_last) begin
        sweep_running <= 1'b0;
      end
    end
  end

  assign sweep_parked = sweep_running | (sweep_items != '0);
  assign replay = c7_valid & ~retire;

  // A request that does not simply leave sends the requests of its group
  // behind it back to the queue, so one group stays in order. A dropped
  // victim or an installed entry sends back the requests of that group,
  // which read the old copy. A scrub sends back every request. Requests of
  // other groups go on, and a miss among them checks its victim again in
  // cycle 8. The request issued in the same cycle reads the buffer after
  // the event, and is sent back a cycle later only when it is younger than
  // a request of its group that went back.
  assign squash     = c7_valid & ~sweep_same & ~(send & ~move_start);
  assign squash_all = do_scrub;

  assign victim_drop  = fetch_start & c7_victim_valid;
  assign victim_group = {c7_victim_tag, c7_group[9:2]};
  assign fill_group   = {fetch_install_data[ENT_TAG_LO +: 11], fetch_install_set};

  assign flight_group[0] = c4_payload[25:7];
  assign flight_group[1] = c5_payload[25:7];
  assign flight_group[2] = c6_payload[25:7];

  for (genvar i = 0; i < 3; i++) begin : g_stale
    assign flight_stale[i] = (squash & (squash_all | (flight_group[i] == c7_group[20:2])))
                           | (victim_drop & (flight_group[i] == victim_group))
                           | (move_install_grant & (flight_group[i] == move_group[20:2]))
                           | (fetch_install_grant & (flight_group[i] == fill_group));
  end

  assign kill5 = c4_valid & (flight_stale[0] | late_all | issue_behind);
  assign kill6 = c5_valid & flight_stale[1];
  assign kill7 = c6_valid & flight_stale[2];

  always_comb begin
    unflight = '0;
    if (kill5) begin
      unflight[c4_index] = 1'b1;
    end
    if (kill6) begin
      unflight[c5_index] = 1'b1;
    end
    if (kill7) begin
      unflight[c6_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_all <= 1'b0;
      killed   <= '0;
    end else begin
      late_all <= squash_all;
      killed   <= unflight;
      if (squash) begin
        killed[c7_index] <= 1'b1;
      end
    end
  end

  // hold the missing request for its own fetch
  always_comb begin
    fetch_wait = '0;
    if (fetch_start) begin
      fetch_wait[fetch_id] = 1'b1;
    end
  end

  // build the write-through of a newly dirty copy
  assign fields_check = secded_check(c7_fields);
  assign meta_command = {OP_META_WR, c7_group[1:0], c7_group[20:6], c7_group[5:2],
                         fields_check ^ secded_check(26'(1) << ENT_VALID),
                         1'b0, c7_fields[ENT_VALID-1:0]};

  // A fill or move install takes the write port from a counter update.
  // A move install waits out a sweep item that finishes at once, so the
  // two never report sweep_done in one cycle.
  assign install_ok  = buffer_room & ~do_scrub & ~fetch_start & ~meta_send;

  assign move_install_grant  = install_ok & move_install_valid & ~sweep_same;
  assign fetch_install_grant = install_ok & fetch_install_valid & ~(move_install_valid & ~sweep_same);

  assign install_go  = move_install_grant | fetch_install_grant;

  // An entry write needs a request in cycle 8 that may scrub, fetch, write
  // through or count, or an install waiting. This cover comes from registers
  // alone, so it can drive the write buffer's clock gates.
  assign write_possible = (c7_valid & (c7_error | (c7_need_entry & ~c7_hit) | c7_dirty_set | c7_update))
                        | move_install_valid | fetch_install_valid;

  always_comb begin
    write_valid = 1'b0;
    write_must  = 1'b1;
    write_set   = c7_group[9:2];
    write_way   = c7_hit_way;
    write_data  = {fields_check, c7_fields};
    if (do_scrub) begin
      write_valid = 1'b1;
      write_way   = c7_scrub_way;
      write_data  = c7_scrub_data;
    end else if (fetch_start && c7_victim_valid) begin
      write_valid = 1'b1;
      write_way   = c7_victim_way;
      write_data  = '0;
    end else if (meta_send) begin
      write_valid = 1'b1;
    end else if (move_install_grant) begin
      write_valid = 1'b1;
      write_set   = move_install_set;
      write_way   = move_install_way;
      write_data  = move_install_data;
    end else if (fetch_install_grant) begin
      write_valid = 1'b1;
      write_set   = fetch_install_set;
      write_way   = fetch_install_way;
      write_data  = fetch_install_data;
    end else if (send && c7_update && !move_start) begin
      write_valid = 1'b1;
      write_must  = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_start) begin
      victim_turn       <= '0;
      last_update_valid <= 1'b0;
    end else begin
      if (fetch_start) begin
        victim_turn <= c7_victim_way + 2'd1;
      end
      last_update_valid <= send & c7_update & ~move_start & ~install_go;
    end
  end

  always_ff @(posedge clk) begin
    last_update_fields <= c7_fields;
  end

  // fetch missing entries
  pmsc_miss_table u_miss (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .alloc           (fetch_start),
    .alloc_group     (c7_group),
    .alloc_way       (c7_victim_way),
    .alloc_ready     (fetch_ready),
    .alloc_fetch     (fetch_id),
    .query_set       (c5_payload[14:7]),
    .query_ways      (fill_ways),
    .check_set       (group[9:2]),
    .check_ways      (fill_ways_check),
    .read_valid      (fetch_read_valid),
    .read_command    (fetch_read_command),
    .read_grant      (fast_side_grant & ~move_fast_valid),
    .meta_valid      (meta_valid),
    .meta_fetch      (meta_fetch),
    .meta_beat       (meta_beat),
    .meta_data       (meta_data),
    .install_valid   (fetch_install_valid),
    .install_set     (fetch_install_set),
    .install_way     (fetch_install_way),
    .install_data    (fetch_install_data),
    .install_grant   (fetch_install_grant),
    .fetch_finish    (fetch_finish),
    .check_hold      (do_scrub),
    .ecc_corrected   (fetch_corrected),
    .ecc_uncorrected (fetch_uncorrected),
    .busy            (fetch_busy)
  );

  // sequence moves and sweeps
  pmsc_move_ctrl u_move (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (move_start | sweep_start),
    .start_group      (c7_group),
    .start_way        (c7_hit_way),
    .start_slot       (c7_fields[ENT_SLOT_LO +: 3]),
    .start_dirty      (c7_fields[ENT_DIRTY]),
    .start_mode       (c7_fields[ENT_MODE]),
    .start_member     (c7_member),
    .start_sweep      (c7_sweep),
    .start_target     (c7_target),
    .busy             (move_busy),
    .group            (move_group),
    .way              (move_way),
    .fast_valid       (move_fast_valid),
    .fast_command     (move_fast_command),
    .fast_grant       (fast_side_grant & move_fast_valid),
    .slow_valid       (move_slow_valid),
    .slow_command     (move_slow_command),
    .slow_grant       (slow_side_grant),
    .stage_req        (stage_req),
    .stage_req_two    (stage_req_two),
    .stage_gnt        (stage_gnt),
    .stage_gnt_slot_a (stage_gnt_slot_a),
    .stage_gnt_slot_b (stage_gnt_slot_b),
    .stage_rd_done    (stage_rd_done),
    .install_valid    (move_install_valid),
    .install_set      (move_install_set),
    .install_way      (move_install_way),
    .install_data     (move_install_data),
    .install_grant    (move_install_grant),
    .finish           (move_finish),
    .sweep_done       (move_sweep_done)
  );

  // send commands
  assign fast_pipe_valid   = meta_send | (send & ~c7_slow);
  assign fast_pipe_command = c7_dirty_set ? meta_command : c7_command;
  assign fast_side_valid   = move_fast_valid | fetch_read_valid;
  assign fast_side_command = move_fast_valid ? move_fast_command : fetch_read_command;

  pmsc_cmd_port u_fast_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pipe_valid   (fast_pipe_valid),
    .pipe_command (fast_pipe_command),
    .side_valid   (fast_side_valid),
    .side_command (fast_side_command),
    .side_grant   (fast_side_grant),
    .side_starved (fast_starved),
    .has_credit   (fast_credit),
    .all_credits  (fast_full),
    .cmd_valid    (cmd_fast_valid),
    .cmd_data     (cmd_fast_data),
    .cmd_credit   (cmd_fast_credit)
  );

  pmsc_cmd_port u_slow_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pipe_valid   (send & c7_slow),
    .pipe_command (c7_command),
    .side_valid   (move_slow_valid),
    .side_command (move_slow_command),
    .side_grant   (slow_side_grant),
    .side_starved (slow_starved),
    .has_credit   (slow_credit),
    .all_credits  (slow_full),
    .cmd_valid    (cmd_slow_valid),
    .cmd_data     (cmd_slow_data),
    .cmd_credit   (cmd_slow_credit)
  );

  // report status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_illegal  <= 1'b0;
      scrub_single  <= 1'b0;
      scrub_double  <= 1'b0;
      stat_idle     <= 1'b0;
      sweep_done    <= 1'b0;
    end else begin
      stat_illegal  <= send & c7_illegal;
      scrub_single  <= do_scrub & c7_scrub_single;
      scrub_double  <= do_scrub & ~c7_scrub_single;
      stat_idle     <= ready & ~c3_valid & queue_empty & ~move_busy & ~fetch_busy & fast_full & slow_full;
      sweep_done    <= sweep_same | move_sweep_done;
    end
  end

  // The fetch check waits in a cycle with a scrub, so the two never coincide.
  assign stat_ecc_corr   = scrub_single | fetch_corrected;
  assign stat_ecc_uncorr = scrub_double | fetch_uncorrected;

  assign stat_ready = ready;

  // tie off the scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
