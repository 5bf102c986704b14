// Ingress port and decode

module pmsc_ingress
  import pmsc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,
  input  logic                open,

  // request port
  input  logic                req_valid,
  input  logic [63:0]         req_header,
  output logic                req_ready,

  // mode table lookup, cycle 1
  output logic                lookup_valid,
  output logic [5:0]          lookup_row,
  input  logic                lookup_lost,

  // mode table select, cycle 2
  output logic [REGION_W-1:0] select_region,
  output logic                select_lost,
  input  logic [3:0]          select_bits,

  // item offered to dispatch, cycle 2
  output logic                item_valid,
  output logic                item_error,
  output logic                item_write,
  output logic [LINE_W-1:0]   item_line,
  output logic [TAG_W-1:0]    item_tag,
  output logic [3:0]          item_region,
  input  logic                item_taken,

  output logic                empty
);

  logic                ready_q;
  logic                skid_valid;
  logic [63:0]         skid_header;
  logic                head_valid;
  logic [63:0]         head_header;
  logic                item_valid_q;
  logic                item_lost;
  logic                item_held;
  logic [3:0]          held_bits;

  logic                accept;
  logic                item_free;
  logic                head_move;
  logic                head_free;
  logic                skid_next;
  logic [MEMBER_W-1:0] head_member;
  logic                head_error;

  assign accept    = req_valid & ready_q;
  assign item_free = ~item_valid_q | item_taken;
  assign head_move = head_valid & item_free;
  assign head_free = ~head_valid | item_free;
  assign skid_next = (skid_valid | accept) & ~head_free;

  // Ready comes from a flop, so a request that arrives while the ingress
  // register is blocked is parked in the skid entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      skid_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      ready_q    <= ~skid_next & open;
      skid_valid <= skid_next;
      if (head_free) begin
        head_valid <= skid_valid | accept;
      end
    end
  end

  assign req_ready = ready_q & port_rst_n;

  // Load the header registers without looking at req_valid, which arrives
  // late. The skid entry is empty whenever ready is high, and the ingress
  // register holds nothing of value when it is free.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      skid_header <= req_header;
    end
    if (head_free) begin
      head_header <= skid_valid ? skid_header : req_header;
    end
  end

  // mode table row of the held request
  assign lookup_valid = head_valid;
  assign lookup_row   = head_header[25:20];

  // flag illegal members and reserved bits
  assign head_member = head_header[LINE_W-1 -: MEMBER_W];
  assign head_error  = (|head_header[31:30]) |
                       (|head_header[63:57]) |
                       (head_member > MEMBER_W'(4));

  // decode register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid_q <= 1'b0;
    end else if (item_free) begin
      item_valid_q <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_move) begin
      item_error <= head_error;
      item_write <= head_header[HDR_WRITE];
      item_line  <= head_header[LINE_W-1:0];
      item_tag   <= head_header[HDR_TAG_LO +: TAG_W];
      item_lost  <= lookup_lost;
    end
  end

  // The table output belongs to the next lookup one cycle after a read, so
  // a stalled item keeps its resolved bits from its first cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_held <= 1'b0;
    end else begin
      item_held <= item_valid_q & ~item_free;
    end
  end

  always_ff @(posedge clk) begin
    if (item_valid_q & ~item_free & ~item_held) begin
      held_bits <= select_bits;
    end
  end

  assign select_region = item_line[25:14];
  assign select_lost   = item_lost;

  assign item_valid  = item_valid_q;
  assign item_region = item_held ? held_bits : select_bits;

  assign empty = ~skid_valid & ~head_valid & ~item_valid_q;

endmodule
