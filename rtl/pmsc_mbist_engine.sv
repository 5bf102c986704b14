// March C- memory test engine

module pmsc_mbist_engine #(
  parameter int ADDR_W = 8,
  parameter int DATA_W = 32,
  parameter int COUNT  = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic                    pattern,
  output logic                    busy,
  output logic                    done,
  output logic [COUNT-1:0]        fail,
  output logic                    mem_en,
  output logic                    mem_ce,
  output logic                    mem_we,
  output logic [ADDR_W-1:0]       mem_addr,
  output logic [DATA_W-1:0]       mem_wdata,
  input  logic [COUNT*DATA_W-1:0] mem_rdata
);

  // March elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic              issuing;
  logic              pattern_mode;
  logic [2:0]        element;
  logic [ADDR_W-1:0] address;
  logic              second;
  logic              read_op;
  logic              write_op;
  logic              advance;
  logic              down;
  logic              last_address;
  logic              next_down;
  logic              finish;
  logic              read_pending;
  logic              read_expect;
  logic              compare_pending;
  logic              compare_expect;
  logic [COUNT*DATA_W-1:0] read_data;
  logic [DATA_W-1:0] pattern_word;

  // decode the current operation
  assign read_op      = issuing & (element != 3'd0) & ~second;
  assign write_op     = issuing & ~read_op;
  assign advance      = write_op | (read_op & (element == LAST_ELEMENT));
  assign down         = (element == 3'd3) | (element == 3'd4);
  assign next_down    = (element == 3'd2) | (element == 3'd3);
  assign last_address = down ? (address == '0) : (address == '1);
  assign finish       = advance & last_address & (pattern_mode | (element == LAST_ELEMENT));

  // build the pattern word
  always_comb begin
    for (int i = 0; i < DATA_W; i++) begin
      pattern_word[i] = address[i % ADDR_W] ^ ((i % 2) == 0);
    end
  end

  // drive the memory side
  assign mem_en    = busy;
  assign mem_ce    = issuing;
  assign mem_we    = write_op;
  assign mem_addr  = address;
  assign mem_wdata = pattern_mode ? pattern_word : {DATA_W{element[0]}};

  // step through the elements
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing      <= 1'b0;
      pattern_mode <= 1'b0;
      element      <= 3'd0;
      address      <= '0;
      second       <= 1'b0;
    end else if (start && !busy) begin
      issuing      <= 1'b1;
      pattern_mode <= pattern;
      element      <= 3'd0;
      address      <= '0;
      second       <= 1'b0;
    end else if (issuing) begin
      second <= read_op & (element != LAST_ELEMENT);
      if (finish) begin
        issuing <= 1'b0;
      end else if (advance) begin
        if (!last_address) begin
          address <= down ? address - 1'b1 : address + 1'b1;
        end else begin
          element <= element + 3'd1;
          // keep the address where the direction turns
          if (next_down == down) begin
            address <= down ? address - 1'b1 : address + 1'b1;
          end
        end
      end
    end
  end

  // Read data is registered before the compare so that the macro output
  // drives nothing but flops.
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= mem_rdata;
    end
  end

  // track reads through the compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending    <= 1'b0;
      read_expect     <= 1'b0;
      compare_pending <= 1'b0;
      compare_expect  <= 1'b0;
    end else begin
      read_pending    <= read_op;
      read_expect     <= ~element[0];
      compare_pending <= read_pending;
      compare_expect  <= read_expect;
    end
  end

  // accumulate fails and report the end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= '0;
    end else begin
      if (busy && !issuing && !read_pending && !compare_pending) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
      if (compare_pending) begin
        for (int i = 0; i < COUNT; i++) begin
          if (read_data[i*DATA_W +: DATA_W] != {DATA_W{compare_expect}}) begin
            fail[i] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
