// Pandeiro-MSC shared definitions

package pmsc_pkg;

  // sizes
  localparam int QUEUE_DEPTH   = 24;
  localparam int CMD_CREDITS   = 8;
  localparam int SLICES        = 4;
  localparam int SETS          = 256;
  localparam int WAYS          = 4;
  localparam int FETCHES       = 4;
  localparam int STAGE_SLOTS   = 4;
  localparam int SEGMENT_BEATS = 128;
  localparam int META_BEATS    = 4;

  // request header fields
  localparam int LINE_W     = 29;
  localparam int TAG_W      = 25;
  localparam int GROUP_W    = 21;
  localparam int MEMBER_W   = 3;
  localparam int REGION_W   = 12;
  localparam int HDR_WRITE  = 29;
  localparam int HDR_TAG_LO = 32;

  // command opcodes, bits [55:53]
  localparam logic [2:0] OP_RD      = 3'd0;
  localparam logic [2:0] OP_WR      = 3'd1;
  localparam logic [2:0] OP_SEG_RD  = 3'd2;
  localparam logic [2:0] OP_SEG_WR  = 3'd3;
  localparam logic [2:0] OP_META_RD = 3'd4;
  localparam logic [2:0] OP_META_WR = 3'd5;
  localparam logic [2:0] OP_ERR     = 3'd6;

  // region bits held in the mode table
  localparam int RGN_MODE   = 0;
  localparam int RGN_SWEEP  = 1;
  localparam int RGN_POL_LO = 2;
  localparam logic [1:0] POLICY_THRESHOLD = 2'd0;
  localparam logic [1:0] POLICY_OFF       = 2'd1;
  localparam logic [1:0] POLICY_EAGER     = 2'd2;

  // remap entry fields
  localparam int ENT_COUNTER_LO = 0;
  localparam int ENT_MODE       = 9;
  localparam int ENT_DIRTY      = 10;
  localparam int ENT_SLOT_LO    = 11;
  localparam int ENT_TAG_LO     = 14;
  localparam int ENT_VALID      = 25;
  localparam int ENT_CHECK_LO   = 26;

  // TAP
  localparam int          IR_W           = 4;
  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL  = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STAT  = 4'b1001;
  localparam logic [3:0]  IR_BYPASS      = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE   = 32'h1504_D001;
  localparam int          MBIST_MACROS   = 19;

  // SEC-DED check bits over the 26 data bits of an entry.
  // Data bit i sits at the i-th codeword position that is not a power of two;
  // check bit k covers the positions with bit k set, and check bit 5 is the parity of all 31.
  function automatic logic [5:0] secded_check(input logic [25:0] data);
    logic [31:1] word;
    logic [5:0]  check;
    int          position;
    int          index;
    word     = '0;
    index    = 0;
    for (position = 1; position < 32; position++) begin
      if ((position & (position - 1)) != 0) begin
        word[position] = data[index];
        index++;
      end
    end
    for (int k = 0; k < 5; k++) begin
      check[k] = 1'b0;
      for (position = 1; position < 32; position++) begin
        if (((position >> k) & 1) == 1) begin
          check[k] = check[k] ^ word[position];
        end
      end
      word[1 << k] = check[k];
    end
    check[5] = ^word;
    return check;
  endfunction

endpackage
