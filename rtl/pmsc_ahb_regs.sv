// AHB-Lite register file

module pmsc_ahb_regs (
  input  logic        hclk,
  input  logic        h_rst_n,
  input  logic        clk,
  input  logic        core_h_rst_n,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  // core side
  output logic        core_mode_valid,
  output logic [11:0] core_mode_region,
  output logic        core_mode_mode,
  output logic [1:0]  core_mode_policy,
  input  logic        core_sweep_busy,
  input  logic        core_sweep_done,
  output logic [8:0]  core_threshold,
  output logic [3:0]  core_inject_arm,
  output logic [31:0] core_inject_mask,
  input  logic [2:0]  core_illegal_inc,
  input  logic [2:0]  core_ecc_corr_inc,
  input  logic [2:0]  core_ecc_uncorr_inc,
  input  logic        core_ready,
  input  logic        core_mbist_ran
);

  localparam logic [31:0] ID_VALUE        = 32'h504D_0001;
  localparam logic [8:0]  THRESHOLD_RESET = 9'd16;

  // register index, haddr[5:2]
  localparam logic [3:0] REG_ID          = 4'd0;
  localparam logic [3:0] REG_STATUS      = 4'd1;
  localparam logic [3:0] REG_MODE_CMD    = 4'd2;
  localparam logic [3:0] REG_THRESHOLD   = 4'd3;
  localparam logic [3:0] REG_ILLEGAL     = 4'd4;
  localparam logic [3:0] REG_ECC_CORR    = 4'd5;
  localparam logic [3:0] REG_ECC_UNCORR  = 4'd6;
  localparam logic [3:0] REG_INJECT_MASK = 4'd7;
  localparam logic [3:0] REG_INJECT_CTRL = 4'd8;
  localparam logic [3:0] REG_IRQ_STATUS  = 4'd9;
  localparam logic [3:0] REG_IRQ_ENABLE  = 4'd10;

  localparam logic [2:0] SIZE_WORD    = 3'b010;
  localparam logic [2:0] BURST_SINGLE = 3'b000;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  // Data access, privileged, not bufferable, not cacheable. A MODE_CMD write
  // needs exactly these attributes, because its response tells the master
  // whether the mode change was taken, and a buffered or cached write would
  // lose that response.
  localparam logic [3:0] PROT_MODE_CMD = 4'b0011;

  // hclk view of core levels
  logic        ready_seen;
  logic        busy_seen;
  logic        mbist_ran_seen;
  logic        done_seen;
  logic        done_last;
  logic        sweep_done_event;

  // address and data phase
  logic        transfer;
  logic [3:0]  index;
  logic        mapped;
  logic        core_side;
  logic        mode_write;
  logic        mode_pending_write;
  logic        sweep_busy_view;
  logic        refuse;
  logic        data_valid;
  logic        data_write;
  logic [3:0]  data_index;
  logic        error_first;
  logic        error_second;
  logic        write_enable;
  logic        burst_hold;

  // registers
  logic [14:0] mode_cmd;
  logic        waiting_done;
  logic [8:0]  threshold;
  logic        threshold_dirty;
  logic [31:0] inject_mask;
  logic        inject_dirty;
  logic [3:0]  arm_pending;
  logic [3:0]  arm_write;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_set;
  logic        mode_cmd_clk;
  logic        threshold_clk;
  logic        inject_mask_clk;

  // crossings
  logic        mode_busy;
  logic        mode_valid;
  logic [14:0] mode_data;
  logic        config_load;
  logic        config_busy;
  logic        config_valid;
  logic [44:0] config_data;
  logic        counters_busy;
  logic        counters_valid;
  logic [96:0] counters_data;

  // core side state
  logic [2:0]  illegal_inc;
  logic [2:0]  ecc_corr_inc;
  logic [2:0]  ecc_uncorr_inc;
  logic [31:0] illegal_count;
  logic [31:0] ecc_corr_count;
  logic [31:0] ecc_uncorr_count;
  logic        illegal_event;
  logic        command_pending;
  logic        done_toggle;
  logic        seen_done;
  logic        busy_level;

  // Level synchronizers follow the core without a reset of their own, so that
  // CORE_READY and SWEEP_BUSY are right in the first cycle after hresetn.
  pmsc_sync #(.WIDTH(3)) u_levels (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     ({core_mbist_ran, busy_level, core_ready}),
    .q     ({mbist_ran_seen, busy_seen, ready_seen})
  );

  // catch the end of a sweep
  pmsc_sync u_done (
    .clk   (hclk),
    .rst_n (h_rst_n),
    .d     (done_toggle),
    .q     (done_seen)
  );

  always_ff @(posedge hclk) begin
    if (!h_rst_n) begin
      done_last <= 1'b0;
    end else begin
      done_last <= done_seen;
    end
  end

  assign sweep_done_event = done_seen ^ done_last;

  // decode the address phase
  assign transfer  = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign index     = ahb_haddr[5:2];
  assign mapped    = (ahb_haddr[31:6] == '0) & (ahb_haddr[1:0] == 2'b00) & (index <= REG_IRQ_ENABLE);
  assign core_side = (index == REG_MODE_CMD) | (index == REG_THRESHOLD) | (index == REG_INJECT_CTRL);
  assign mode_write = ahb_hwrite & (index == REG_MODE_CMD);

  // A MODE_CMD write still in its data phase makes the sweep busy already.
  assign mode_pending_write = data_valid & data_write & (data_index == REG_MODE_CMD);
  assign sweep_busy_view    = waiting_done | busy_seen | mode_busy;

  assign refuse = (ahb_hsize != SIZE_WORD)
                | ~mapped
                | (ahb_hwrite & core_side & ~ready_seen)
                | (mode_write & (sweep_busy_view | mode_pending_write))
                | (mode_write & (ahb_hprot != PROT_MODE_CMD));

  // While rst_n holds the file in reset, reads return the reset values and
  // writes get ERROR. Under hresetn the master is idle, so only core resets
  // ever reach this branch with a transfer.
  always_ff @(posedge hclk) begin
    if (!h_rst_n) begin
      data_valid   <= transfer & ~ahb_hwrite & ~refuse;
      data_write   <= 1'b0;
      data_index   <= index;
      error_first  <= transfer & (ahb_hwrite | refuse);
      error_second <= error_first;
    end else begin
      error_second <= error_first;
      if (ahb_hready) begin
        data_valid  <= transfer & ~refuse;
        data_write  <= ahb_hwrite;
        data_index  <= index;
        error_first <= transfer & refuse;
      end else begin
        error_first <= 1'b0;
      end
    end
  end

  assign ahb_hreadyout = ~error_first;
  assign ahb_hresp     = error_first | error_second;
  assign write_enable  = data_valid & data_write;

  // Counter copies stay frozen through a fixed or incrementing burst, so that
  // one burst reads the three counters from one snapshot.
  always_ff @(posedge hclk) begin
    if (!h_rst_n) begin
      burst_hold <= 1'b0;
    end else if (ahb_hready) begin
      if (ahb_hsel && ahb_htrans == TRANS_NONSEQ) begin
        burst_hold <= ahb_hburst != BURST_SINGLE;
      end else if (!(ahb_hsel && ahb_htrans[0])) begin
        burst_hold <= 1'b0;
      end
    end
  end

  // write the hclk registers
  always_comb begin
    arm_write = 4'd0;
    if (write_enable && data_index == REG_INJECT_CTRL && ahb_hwdata[4]) begin
      arm_write[ahb_hwdata[1:0]] = 1'b1;
    end
  end

  assign irq_set = {counters_valid & counters_data[96], sweep_done_event};

  always_ff @(posedge hclk) begin
    if (!h_rst_n) begin
      waiting_done    <= 1'b0;
      threshold_dirty <= 1'b0;
      inject_dirty    <= 1'b0;
      arm_pending     <= '0;
      irq_status      <= '0;
      irq_enable      <= '0;
      ahb_irq         <= 1'b0;
    end else begin
      if (write_enable && data_index == REG_MODE_CMD) begin
        waiting_done <= 1'b1;
      end else if (sweep_done_event) begin
        waiting_done <= 1'b0;
      end

      if (write_enable && data_index == REG_THRESHOLD) begin
        threshold_dirty <= 1'b1;
      end else if (config_load && !config_busy) begin
        threshold_dirty <= 1'b0;
      end

      if (write_enable && data_index == REG_INJECT_MASK) begin
        inject_dirty <= 1'b1;
      end else if (config_load && !config_busy) begin
        inject_dirty <= 1'b0;
      end

      if (config_load && !config_busy) begin
        arm_pending <= arm_write;
      end else begin
        arm_pending <= arm_pending | arm_write;
      end

      if (write_enable && data_index == REG_IRQ_STATUS) begin
        irq_status <= (irq_status & ~ahb_hwdata[1:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end

      if (write_enable && data_index == REG_IRQ_ENABLE) begin
        irq_enable <= ahb_hwdata[1:0];
      end

      ahb_irq <= |(irq_status & irq_enable);
    end
  end

  // The wide registers clock only on a write to them, and in reset so that
  // THRESHOLD still returns to its reset value.
  pmsc_clock_gate u_gate_mode_cmd (
    .clk         (hclk),
    .enable      (~h_rst_n | (write_enable & (data_index == REG_MODE_CMD))),
    .test_enable (scan_en),
    .gated_clk   (mode_cmd_clk)
  );

  always_ff @(posedge mode_cmd_clk) begin
    if (!h_rst_n) begin
      mode_cmd <= '0;
    end else if (write_enable && data_index == REG_MODE_CMD) begin
      mode_cmd <= ahb_hwdata[14:0];
    end
  end

  pmsc_clock_gate u_gate_threshold (
    .clk         (hclk),
    .enable      (~h_rst_n | (write_enable & (data_index == REG_THRESHOLD))),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (!h_rst_n) begin
      threshold <= THRESHOLD_RESET;
    end else if (write_enable && data_index == REG_THRESHOLD) begin
      threshold <= ahb_hwdata[8:0];
    end
  end

  pmsc_clock_gate u_gate_inject_mask (
    .clk         (hclk),
    .enable      (~h_rst_n | (write_enable & (data_index == REG_INJECT_MASK))),
    .test_enable (scan_en),
    .gated_clk   (inject_mask_clk)
  );

  always_ff @(posedge inject_mask_clk) begin
    if (!h_rst_n) begin
      inject_mask <= '0;
    end else if (write_enable && data_index == REG_INJECT_MASK) begin
      inject_mask <= ahb_hwdata;
    end
  end

  // read back
  always_comb begin
    ahb_hrdata = '0;
    if (data_valid && !data_write) begin
      case (data_index)
        REG_ID:          ahb_hrdata = ID_VALUE;
        REG_STATUS:      ahb_hrdata = {29'd0, mbist_ran_seen, sweep_busy_view, ready_seen};
        REG_MODE_CMD:    ahb_hrdata = {17'd0, mode_cmd};
        REG_THRESHOLD:   ahb_hrdata = {23'd0, threshold};
        REG_ILLEGAL:     ahb_hrdata = counters_data[31:0];
        REG_ECC_CORR:    ahb_hrdata = counters_data[63:32];
        REG_ECC_UNCORR:  ahb_hrdata = counters_data[95:64];
        REG_INJECT_MASK: ahb_hrdata = inject_mask;
        REG_IRQ_STATUS:  ahb_hrdata = {30'd0, irq_status};
        REG_IRQ_ENABLE:  ahb_hrdata = {30'd0, irq_enable};
        default:         ahb_hrdata = '0;
      endcase
    end
  end

  // send mode commands
  pmsc_hold_cross #(.WIDTH(15)) u_mode (
    .src_clk    (hclk),
    .src_rst_n  (h_rst_n),
    .src_load   (write_enable & (data_index == REG_MODE_CMD)),
    .src_data   (ahb_hwdata[14:0]),
    .src_busy   (mode_busy),
    .dst_clk    (clk),
    .dst_rst_n  (core_h_rst_n),
    .dst_enable (1'b1),
    .dst_valid  (mode_valid),
    .dst_data   (mode_data)
  );

  assign core_mode_valid  = mode_valid;
  assign core_mode_region = mode_data[11:0];
  assign core_mode_mode   = mode_data[12];
  assign core_mode_policy = mode_data[14:13];

  // Send the threshold, the mask and the arms together, so that a slice never
  // sees an arm ahead of the mask written before it.
  assign config_load = threshold_dirty | inject_dirty | (|arm_pending);

  pmsc_hold_cross #(.WIDTH(45), .RESET_VALUE({THRESHOLD_RESET, 36'd0})) u_config (
    .src_clk    (hclk),
    .src_rst_n  (h_rst_n),
    .src_load   (config_load),
    .src_data   ({threshold, inject_mask, arm_pending}),
    .src_busy   (config_busy),
    .dst_clk    (clk),
    .dst_rst_n  (core_h_rst_n),
    .dst_enable (1'b1),
    .dst_valid  (config_valid),
    .dst_data   (config_data)
  );

  assign core_threshold   = config_data[44:36];
  assign core_inject_mask = config_data[35:4];
  assign core_inject_arm  = config_valid ? config_data[3:0] : 4'd0;

  // count events on the core side
  always_ff @(posedge clk) begin
    if (!core_h_rst_n) begin
      illegal_inc    <= '0;
      ecc_corr_inc   <= '0;
      ecc_uncorr_inc <= '0;
    end else begin
      illegal_inc    <= core_illegal_inc;
      ecc_corr_inc   <= core_ecc_corr_inc;
      ecc_uncorr_inc <= core_ecc_uncorr_inc;
    end
  end

  pmsc_event_counter u_illegal (
    .clk       (clk),
    .rst_n     (core_h_rst_n),
    .scan_en   (scan_en),
    .increment (illegal_inc),
    .count     (illegal_count)
  );

  pmsc_event_counter u_ecc_corr (
    .clk       (clk),
    .rst_n     (core_h_rst_n),
    .scan_en   (scan_en),
    .increment (ecc_corr_inc),
    .count     (ecc_corr_count)
  );

  pmsc_event_counter u_ecc_uncorr (
    .clk       (clk),
    .rst_n     (core_h_rst_n),
    .scan_en   (scan_en),
    .increment (ecc_uncorr_inc),
    .count     (ecc_uncorr_count)
  );

  // note error commands for the interrupt
  always_ff @(posedge clk) begin
    if (!core_h_rst_n) begin
      illegal_event <= 1'b0;
    end else if (!counters_busy) begin
      illegal_event <= illegal_inc != '0;
    end else if (illegal_inc != '0) begin
      illegal_event <= 1'b1;
    end
  end

  // copy the counters to hclk over and over
  pmsc_hold_cross #(.WIDTH(97)) u_counters (
    .src_clk    (clk),
    .src_rst_n  (core_h_rst_n),
    .src_load   (1'b1),
    .src_data   ({illegal_event, ecc_uncorr_count, ecc_corr_count, illegal_count}),
    .src_busy   (counters_busy),
    .dst_clk    (hclk),
    .dst_rst_n  (h_rst_n),
    .dst_enable (~burst_hold),
    .dst_valid  (counters_valid),
    .dst_data   (counters_data)
  );

  // follow mode commands through the sweep
  always_ff @(posedge clk) begin
    if (!core_h_rst_n) begin
      command_pending <= 1'b0;
      done_toggle     <= 1'b0;
      seen_done       <= 1'b0;
      busy_level      <= 1'b0;
    end else begin
      if (mode_valid) begin
        command_pending <= 1'b1;
      end else if (core_sweep_done) begin
        command_pending <= 1'b0;
      end

      if (core_sweep_done && command_pending) begin
        done_toggle <= ~done_toggle;
      end

      // A sweep counts as ended from its done pulse, however long the core
      // keeps its busy level up afterwards.
      if (mode_valid) begin
        seen_done <= 1'b0;
      end else if (core_sweep_done) begin
        seen_done <= 1'b1;
      end

      busy_level <= core_sweep_busy & ~core_sweep_done & ~seen_done;
    end
  end

endmodule
