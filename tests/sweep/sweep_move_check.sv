// Move hold during a sweep

`timescale 1ns/1ps

module sweep_move_check;

  localparam int SLICES = 4;
  localparam int CMD_BITS = 56;
  localparam int REGION_GROUPS = 512;
  localparam int POLICY_EAGER = 2;
  localparam int RECENT_MOVES = 16;
  localparam int HEARTBEAT_CYCLES = 20000;

  localparam logic [2:0] OP_RD      = 3'd0;
  localparam logic [2:0] OP_WR      = 3'd1;
  localparam logic [2:0] OP_SEG_RD  = 3'd2;
  localparam logic [2:0] OP_SEG_WR  = 3'd3;
  localparam logic [2:0] OP_META_WR = 3'd5;
  localparam logic [2:0] OP_ERR     = 3'd6;

  localparam logic [31:0] MODE_CMD_ADDRESS = 32'h08;

  // One record for every group that a slice moved. The second step of a swap back and swap,
  // and any later move of the same group that follows it directly, join the same record.
  typedef struct {
    longint unsigned first_read;
    longint unsigned started_after;
    int unsigned     group;
    int              reads;
    int              writes;
    bit              swept_region;
    bit              eager_region;
    bit              in_window;
  } move_record;

  longint unsigned cycle;
  bit              in_reset;
  move_record      moves[SLICES][$];
  int unsigned     demand_commands[SLICES];

  // ingress cycle of every open request by tag, and of each group's last request that left
  longint unsigned ingress_cycles[int unsigned][$];
  longint unsigned last_request_ingress[int unsigned];

  // entry mode of every group written since rst_n
  bit              shadow_mode[int unsigned];
  bit              eager_region[int unsigned];

  // sweep under way
  bit              sweep_active;
  int              sweep_number;
  int unsigned     sweep_region;
  bit              sweep_mode;
  int unsigned     slice_flips[SLICES];
  bit              window_open[SLICES];
  longint unsigned window_start[SLICES];
  longint unsigned window_end[SLICES];
  int              window_carry[SLICES];
  int unsigned     window_demand_start[SLICES];
  int unsigned     window_demand_end[SLICES];

  // run totals
  int              mode_commands;
  int              mode_refusals;
  int              windows_judged;
  int              windows_with_traffic;
  int              slices_not_judged;
  int              sweeps_not_judged;
  int              moves_in_windows;
  int              moves_excused;
  int              violations;
  int              swept_region_moves;
  int              eager_moves_not_judged;
  int              unknown_outputs;
  int              stray_commands;
  int              stray_flips;
  int              orphan_writes;
  int              unmatched_tags;

  function automatic int unsigned region_of(int unsigned group);
    return group / REGION_GROUPS;
  endfunction

  function automatic string mode_name(bit mode);
    return mode ? "cache" : "flat";
  endfunction

  // Judge one slice's window. It opens at the first write-through that proves the slice holds a
  // sweep item other than the one before its last, and closes at the last such proof. Group i's
  // write-through shows item i in progress, so the first item has arrived, and for i up to
  // 500+k the last item (508+k) has not even been given, since a slice holds at most two items.
  // Item 504+k proves nothing, because 508+k may already be done beside it.
  //
  // The ports show a move by its first SEG_RD, which leaves some cycles after the move started,
  // so a move that reads first in the window may have started before the hold. A slice moves one
  // group at a time, the sweep's own data moves included, so only the first move that reads in
  // the window can be such a move, and none can if a move was in flight (reads not yet matched by
  // writes) as the window opened. Even that first move is a violation if it started after the
  // window opened. A move starts at a demand access to its group, and later requests to the group
  // wait for its writes, so every RD or WR of the group that leaves before the first SEG_RD
  // entered no later than the access that started the move. The ingress cycle of the last of
  // them is therefore a lower bound of the start.
  //
  // A move that starts in the window but reads after it closes is missed. Moves in the swept
  // region are left out, because the sweep's own data moves cannot be told from a move already
  // in flight there, and so are moves in a region that has been given the eager policy.
  task automatic judge_slice(int slice);
    int judged;
    int excused;
    int in_region;
    int eager;
    int carried;
    int unsigned traffic;
    if (!window_open[slice]) begin
      slices_not_judged++;
      $display("sweep-check: sweep %0d slice %0d: not judged, %0d groups of the slice changed mode",
               sweep_number, slice, slice_flips[slice]);
      return;
    end

    judged = 0;
    excused = 0;
    in_region = 0;
    eager = 0;
    carried = window_carry[slice];
    foreach (moves[slice][index]) begin
      if (moves[slice][index].first_read < window_start[slice] ||
          moves[slice][index].first_read > window_end[slice]) begin
        continue;
      end
      moves[slice][index].in_window = 1'b1;
      if (moves[slice][index].swept_region) begin
        in_region++;
      end else if (moves[slice][index].eager_region) begin
        eager++;
      end else begin
        judged++;
        if (carried > 0 && moves[slice][index].started_after < window_start[slice]) begin
          excused++;
        end else begin
          $display("sweep-check: sweep %0d slice %0d: VIOLATION move of group 0x%06h (region %0d) read first at cycle %0d, started after cycle %0d, %s",
                   sweep_number, slice, moves[slice][index].group, region_of(moves[slice][index].group),
                   moves[slice][index].first_read, moves[slice][index].started_after,
                   carried > 0 ? "inside the window" : "behind another move in the window");
        end
      end
      carried = 0;
    end

    traffic = window_demand_end[slice] - window_demand_start[slice];
    windows_judged++;
    if (traffic > 0) begin
      windows_with_traffic++;
    end
    moves_in_windows += judged;
    moves_excused += excused;
    violations += judged - excused;
    swept_region_moves += in_region;
    eager_moves_not_judged += eager;
    $display("sweep-check: sweep %0d slice %0d: window %0d to %0d (%0d cycles, %0d demand commands), %0d threshold moves read first, %0d excused as in flight, %0d violations; %0d in the swept region and %0d in eager regions not judged",
             sweep_number, slice, window_start[slice], window_end[slice],
             window_end[slice] - window_start[slice] + 1, traffic, judged, excused, judged - excused,
             in_region, eager);
  endtask

  task automatic close_sweep(string why);
    int flips;
    if (!sweep_active) begin
      return;
    end
    flips = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      flips += slice_flips[slice];
    end
    $display("sweep-check: sweep %0d of region %0d to %s closed at cycle %0d (%s), %0d groups changed mode",
             sweep_number, sweep_region, mode_name(sweep_mode), cycle, why, flips);
    if (flips == 0) begin
      sweeps_not_judged++;
      slices_not_judged += SLICES;
      $display("sweep-check: sweep %0d: not judged, no group changed mode, so no window can be placed",
               sweep_number);
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        judge_slice(slice);
      end
    end
    sweep_active = 1'b0;
  endtask

  task automatic accept_mode_command(logic [31:0] value);
    close_sweep("next mode change accepted");
    mode_commands++;
    sweep_number++;
    sweep_active = 1'b1;
    sweep_region = value[11:0];
    sweep_mode = value[12];
    if (value[14:13] == 2'(POLICY_EAGER)) begin
      eager_region[value[11:0]] = 1'b1;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_flips[slice] = 0;
      window_open[slice] = 1'b0;
    end
    $display("sweep-check: sweep %0d: MODE_CMD for region %0d to %s, policy %0d, accepted at cycle %0d",
             sweep_number, sweep_region, mode_name(sweep_mode), value[14:13], cycle);
  endtask

  // record a mode change of one group, seen in its write-through
  task automatic mode_flip(int slice, int unsigned group, bit mode);
    int unsigned index;
    index = group % REGION_GROUPS;
    if (!sweep_active || region_of(group) != sweep_region || mode != sweep_mode) begin
      stray_flips++;
      $display("sweep-check: FAIL group 0x%06h changed to %s at cycle %0d outside a sweep of its region",
               group, mode_name(mode), cycle);
      return;
    end
    slice_flips[slice]++;
    if (index == REGION_GROUPS - 8 + slice) begin
      return;
    end

    if (!window_open[slice]) begin
      window_open[slice] = 1'b1;
      window_start[slice] = cycle;
      window_demand_start[slice] = demand_commands[slice];
      window_carry[slice] = 1;
      for (int back = moves[slice].size() - 1; back >= 0 && back >= moves[slice].size() - RECENT_MOVES; back--) begin
        if (moves[slice][back].reads > moves[slice][back].writes) begin
          window_carry[slice] = 0;
          $display("sweep-check: sweep %0d slice %0d: move of group 0x%06h in flight as the window opens",
                   sweep_number, slice, moves[slice][back].group);
        end
      end
      $display("sweep-check: sweep %0d slice %0d: window opens at cycle %0d on group %0d of the region",
               sweep_number, slice, cycle, index);
    end
    window_end[slice] = cycle;
  endtask

  task automatic segment_read(int slice, int unsigned group);
    move_record record;
    int last;
    last = moves[slice].size() - 1;
    if (last >= 0 && moves[slice][last].group == group) begin
      moves[slice][last].reads++;
      return;
    end
    for (int back = last; back >= 0 && back > last - RECENT_MOVES; back--) begin
      if (moves[slice][back].group == group && moves[slice][back].reads > moves[slice][back].writes) begin
        moves[slice][back].reads++;
        return;
      end
    end
    record.first_read = cycle;
    record.started_after = last_request_ingress.exists(group) ? last_request_ingress[group] : 0;
    record.group = group;
    record.reads = 1;
    record.writes = 0;
    record.swept_region = sweep_active && region_of(group) == sweep_region;
    record.eager_region = eager_region.exists(region_of(group));
    record.in_window = 1'b0;
    moves[slice].push_back(record);
  endtask

  task automatic segment_write(int slice, int unsigned group);
    int last;
    last = moves[slice].size() - 1;
    for (int back = last; back >= 0 && back > last - RECENT_MOVES; back--) begin
      if (moves[slice][back].group == group) begin
        moves[slice][back].writes++;
        return;
      end
    end
    orphan_writes++;
    $display("sweep-check: FAIL SEG_WR of group 0x%06h on slice %0d at cycle %0d has no SEG_RD",
             group, slice, cycle);
  endtask

  // read one command port; write-throughs are handled first, so a window opens before the cycle's reads
  task automatic read_port(int slice, logic valid, logic [CMD_BITS-1:0] data, bit fast, bit meta_pass);
    logic [2:0]  opcode;
    int unsigned group;
    logic [16:0] meta_line;
    int unsigned tag;
    longint unsigned entered;
    if ($isunknown(valid) || (valid && $isunknown(data))) begin
      if (meta_pass) begin
        unknown_outputs++;
        $display("sweep-check: FAIL unknown %s command output of slice %0d at cycle %0d",
                 fast ? "fast" : "slow", slice, cycle);
      end
      return;
    end
    if (!valid) begin
      return;
    end
    opcode = data[55:53];

    if (meta_pass) begin
      if (fast && opcode == OP_META_WR) begin
        meta_line = data[52:36];
        group = {meta_line[14:0], data[35:32], meta_line[16:15]};
        if (meta_line[16:15] != 2'(slice)) begin
          stray_commands++;
          $display("sweep-check: FAIL META_WR of group 0x%06h on slice %0d at cycle %0d", group, slice, cycle);
        end else if ((shadow_mode.exists(group) ? shadow_mode[group] : 1'b0) != data[9]) begin
          mode_flip(slice, group, data[9]);
        end
        shadow_mode[group] = data[9];
      end
      return;
    end

    case (opcode)
      OP_RD, OP_WR, OP_ERR: begin
        tag = data[24:0];
        if (ingress_cycles.exists(tag) && ingress_cycles[tag].size() > 0) begin
          entered = ingress_cycles[tag].pop_front();
        end else begin
          unmatched_tags++;
          entered = 0;
        end
        if (opcode != OP_ERR) begin
          demand_commands[slice]++;
          last_request_ingress[data[50:30]] = entered;
        end
      end
      OP_SEG_RD, OP_SEG_WR: begin
        group = data[50:30];
        if (group % SLICES != slice) begin
          stray_commands++;
          $display("sweep-check: FAIL segment command for group 0x%06h on slice %0d at cycle %0d",
                   group, slice, cycle);
        end else if (opcode == OP_SEG_RD) begin
          segment_read(slice, group);
        end else begin
          segment_write(slice, group);
        end
      end
      default: ;
    endcase
  endtask

  // core reset: the sweep ends, the metadata reads as zero again and moves in flight are dropped
  task automatic core_reset();
    close_sweep("rst_n");
    shadow_mode.delete();
    eager_region.delete();
    ingress_cycles.delete();
    last_request_ingress.delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      foreach (moves[slice][index]) begin
        moves[slice][index].writes = moves[slice][index].reads;
      end
    end
  endtask

  // command ports
  always @(posedge pmsc_tb.clk) begin
    cycle++;
    if (pmsc_tb.rst_n !== 1'b1) begin
      if (!in_reset) begin
        core_reset();
      end
      in_reset = 1'b1;
    end else begin
      in_reset = 1'b0;
      if (pmsc_tb.req_valid === 1'b1 && pmsc_tb.req_ready === 1'b1) begin
        ingress_cycles[pmsc_tb.req_header[56:32]].push_back(cycle);
      end
      for (int pass = 1; pass >= 0; pass--) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          read_port(slice, pmsc_tb.cmd_fast_valid[slice], pmsc_tb.cmd_fast_data[CMD_BITS*slice +: CMD_BITS], 1'b1, pass);
          read_port(slice, pmsc_tb.cmd_slow_valid[slice], pmsc_tb.cmd_slow_data[CMD_BITS*slice +: CMD_BITS], 1'b0, pass);
        end
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        if (sweep_active && window_open[slice] && window_end[slice] == cycle) begin
          window_demand_end[slice] = demand_commands[slice];
        end
      end
    end

    if (cycle % HEARTBEAT_CYCLES == 0) begin
      $display("sweep-check: cycle %0d, %0d mode changes, %0d moves seen, %0d windows judged",
               cycle, mode_commands, moves[0].size() + moves[1].size() + moves[2].size() + moves[3].size(),
               windows_judged);
    end
  end

  // AHB writes to MODE_CMD; one that gets ERROR starts nothing
  bit ahb_data_phase;
  bit ahb_mode_write;

  always @(posedge pmsc_tb.hclk) begin
    if (pmsc_tb.hresetn !== 1'b1) begin
      ahb_data_phase = 1'b0;
    end else begin
      if (ahb_data_phase && pmsc_tb.ahb_hreadyout === 1'b1) begin
        ahb_data_phase = 1'b0;
        if (ahb_mode_write && pmsc_tb.ahb_hresp === 1'b0) begin
          accept_mode_command(pmsc_tb.ahb_hwdata);
        end else if (ahb_mode_write) begin
          mode_refusals++;
          $display("sweep-check: MODE_CMD write refused at cycle %0d", cycle);
        end
      end
      if (pmsc_tb.ahb_hsel === 1'b1 && pmsc_tb.ahb_htrans[1] === 1'b1 && pmsc_tb.ahb_hready === 1'b1) begin
        ahb_data_phase = 1'b1;
        ahb_mode_write = pmsc_tb.ahb_hwrite === 1'b1 && pmsc_tb.ahb_haddr === MODE_CMD_ADDRESS;
      end
    end
  end

  // verdict
  final begin
    int outside;
    int total;
    string reasons;
    close_sweep("end of run");
    outside = 0;
    total = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      foreach (moves[slice][index]) begin
        total++;
        if (!moves[slice][index].in_window) begin
          outside++;
        end
      end
    end

    $display("sweep-check: summary: %0d mode changes accepted, %0d refused, %0d sweeps not judged",
             mode_commands, mode_refusals, sweeps_not_judged);
    $display("sweep-check: summary: %0d windows judged, %0d with demand traffic, %0d slices not judged",
             windows_judged, windows_with_traffic, slices_not_judged);
    $display("sweep-check: summary: %0d moves in windows, %0d excused as in flight, %0d violations",
             moves_in_windows, moves_excused, violations);
    $display("sweep-check: summary: %0d moves in the swept region and %0d in eager regions not judged, %0d of %0d moves outside windows",
             swept_region_moves, eager_moves_not_judged, outside, total);

    reasons = "";
    if (violations > 0) reasons = {reasons, $sformatf(", %0d moves started in a hold", violations)};
    if (windows_with_traffic == 0) reasons = {reasons, ", no window with traffic was judged"};
    if (unknown_outputs > 0) reasons = {reasons, $sformatf(", %0d unknown outputs", unknown_outputs)};
    if (stray_commands > 0) reasons = {reasons, $sformatf(", %0d commands on the wrong slice", stray_commands)};
    if (stray_flips > 0) reasons = {reasons, $sformatf(", %0d mode changes outside a sweep", stray_flips)};
    if (orphan_writes > 0) reasons = {reasons, $sformatf(", %0d SEG_WR without SEG_RD", orphan_writes)};
    if (unmatched_tags > 0) reasons = {reasons, $sformatf(", %0d commands without a request", unmatched_tags)};
    if (reasons == "") begin
      $display("SWEEP CHECK PASS");
    end else begin
      $display("SWEEP CHECK FAIL (%s)", reasons.substr(2, reasons.len() - 1));
    end
  end

endmodule
