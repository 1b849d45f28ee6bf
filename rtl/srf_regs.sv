// Control and status registers

module srf_regs
  import srf_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 ctl_clk,
  input  logic                 core_rst_n,
  input  logic                 ctl_rst_n,
  input  logic                 scan_en,

  input  logic                 grant_event,
  input  logic                 event_cmd,
  input  logic                 event_reject,
  input  logic                 event_illegal,
  input  logic                 event_busy,
  input  logic [NUM_SLOTS-1:0] slot_busy,

  input  logic [11:0]          axi_awaddr,
  input  logic                 axi_awvalid,
  output logic                 axi_awready,
  input  logic [31:0]          axi_wdata,
  input  logic [3:0]           axi_wstrb,
  input  logic                 axi_wvalid,
  output logic                 axi_wready,
  output logic [1:0]           axi_bresp,
  output logic                 axi_bvalid,
  input  logic                 axi_bready,
  input  logic [11:0]          axi_araddr,
  input  logic                 axi_arvalid,
  output logic                 axi_arready,
  output logic [31:0]          axi_rdata,
  output logic [1:0]           axi_rresp,
  output logic                 axi_rvalid,
  input  logic                 axi_rready
);

  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h5352_4601;

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_COMMAND = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_SCRATCH = 10'h004;
  localparam logic [9:0] ADDR_GRANT_COUNT = 10'h008;
  localparam logic [9:0] ADDR_CYCLE_COUNT = 10'h009;
  localparam logic [9:0] ADDR_CMD_COUNT = 10'h00A;
  localparam logic [9:0] ADDR_REJECT_COUNT = 10'h00B;

  // Stage-2 resets
  logic        core_rst_n_q;
  logic        ctl_rst_n_q;

  // Write channel state
  logic        awready_q;
  logic        wready_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        aw_handshake;
  logic        w_handshake;
  logic        b_handshake;
  logic        do_write;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic [9:0]  awaddr_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        aw_clk;
  logic        w_clk;
  logic        write_control;
  logic        write_command;
  logic        write_scratch;

  // Read channel state
  logic        arready_q;
  logic        read_pending_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic        ar_handshake;
  logic        r_handshake;
  logic        rvalid_next;
  logic [9:0]  araddr_q;
  logic        ar_clk;
  logic        rdata_enable;
  logic        rdata_clk;
  logic [31:0] read_value;
  logic        read_error;

  // Registers on ctl_clk
  logic        count_en_q;
  logic [31:0] scratch_q;
  logic [3:0]  scratch_enable;
  logic [3:0]  scratch_clk;
  logic        clear_counters_q;
  logic        clear_errors_q;

  // Counters and sticky flags on core_clk
  logic        clear_counters_seen_q;
  logic        clear_errors_seen_q;
  logic        clear_counters;
  logic        clear_errors;
  logic        illegal_sticky_q;
  logic        busy_sticky_q;
  logic [31:0] grant_count;
  logic [31:0] cycle_count;
  logic [31:0] cmd_count;
  logic [31:0] reject_count;
  logic [31:0] status_value;

  // Register the resets once more
  always_ff @(posedge core_clk) begin
    core_rst_n_q <= core_rst_n;
  end

  always_ff @(posedge ctl_clk) begin
    ctl_rst_n_q <= ctl_rst_n;
  end

  // Track the write address and data channels
  assign aw_handshake = axi_awvalid & awready_q;
  assign w_handshake = axi_wvalid & wready_q;
  assign b_handshake = bvalid_q & axi_bready;
  assign do_write = aw_held_q & w_held_q;
  assign aw_held_next = aw_held_q ? ~do_write : aw_handshake;
  assign w_held_next = w_held_q ? ~do_write : w_handshake;
  assign bvalid_next = do_write | (bvalid_q & ~b_handshake);

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n_q) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      awready_q <= ~aw_held_next & ~bvalid_next;
      wready_q <= ~w_held_next & ~bvalid_next;
      aw_held_q <= aw_held_next;
      w_held_q <= w_held_next;
      bvalid_q <= bvalid_next;
    end
  end

  // Capture the write address and data
  srf_clock_gate u_aw_gate (
    .clk         (ctl_clk),
    .enable      (aw_handshake),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    awaddr_q <= axi_awaddr[11:2];
  end

  srf_clock_gate u_w_gate (
    .clk         (ctl_clk),
    .enable      (w_handshake),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    wdata_q <= axi_wdata;
    wstrb_q <= axi_wstrb;
  end

  // Decode the write
  assign write_control = do_write & (awaddr_q == ADDR_CONTROL);
  assign write_command = do_write & (awaddr_q == ADDR_COMMAND);
  assign write_scratch = do_write & (awaddr_q == ADDR_SCRATCH);

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n_q) begin
      bresp_q <= RESP_OKAY;
    end else if (do_write) begin
      if ((awaddr_q == ADDR_CONTROL) | (awaddr_q == ADDR_COMMAND) | (awaddr_q == ADDR_SCRATCH)) begin
        bresp_q <= RESP_OKAY;
      end else begin
        bresp_q <= RESP_SLVERR;
      end
    end
  end

  // Write CONTROL and the clear requests
  // A clear request is high for one ctl_clk cycle, and the core side takes its rising edge.
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n_q) begin
      count_en_q <= 1'b1;
      clear_counters_q <= 1'b0;
      clear_errors_q <= 1'b0;
    end else begin
      if (write_control & wstrb_q[0]) begin
        count_en_q <= wdata_q[0];
      end
      clear_counters_q <= write_command & wstrb_q[0] & wdata_q[0];
      clear_errors_q <= write_command & wstrb_q[0] & wdata_q[1];
    end
  end

  // Write SCRATCH a byte at a time
  // Each byte gate is also enabled in ctl reset, so the reset value is loaded without a write.
  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_scratch
    logic [7:0] byte_q;

    assign scratch_enable[byte_index] = (write_scratch & wstrb_q[byte_index]) | ~ctl_rst_n_q;

    srf_clock_gate u_gate (
      .clk         (ctl_clk),
      .enable      (scratch_enable[byte_index]),
      .test_enable (scan_en),
      .gated_clk   (scratch_clk[byte_index])
    );

    always_ff @(posedge scratch_clk[byte_index]) begin
      if (!ctl_rst_n_q) begin
        byte_q <= '0;
      end else begin
        byte_q <= wdata_q[8*byte_index +: 8];
      end
    end

    assign scratch_q[8*byte_index +: 8] = byte_q;
  end

  // Track the read channels
  assign ar_handshake = axi_arvalid & arready_q;
  assign r_handshake = rvalid_q & axi_rready;
  assign rvalid_next = read_pending_q | (rvalid_q & ~r_handshake);

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n_q) begin
      arready_q <= 1'b0;
      read_pending_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      arready_q <= ~ar_handshake & ~rvalid_next;
      read_pending_q <= ar_handshake;
      rvalid_q <= rvalid_next;
    end
  end

  // Capture the read address
  srf_clock_gate u_ar_gate (
    .clk         (ctl_clk),
    .enable      (ar_handshake),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    araddr_q <= axi_araddr[11:2];
  end

  // Select the read data
  // Counters, sticky flags and busy flags are core_clk registers read here in one core period.
  assign status_value = {22'd0, busy_sticky_q, illegal_sticky_q, 1'b0, slot_busy};

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (araddr_q)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {31'd0, count_en_q};
      ADDR_COMMAND: read_value = '0;
      ADDR_STATUS: read_value = status_value;
      ADDR_SCRATCH: read_value = scratch_q;
      ADDR_GRANT_COUNT: read_value = grant_count;
      ADDR_CYCLE_COUNT: read_value = cycle_count;
      ADDR_CMD_COUNT: read_value = cmd_count;
      ADDR_REJECT_COUNT: read_value = reject_count;
      default: read_error = 1'b1;
    endcase
  end

  // Load the read data register
  assign rdata_enable = read_pending_q | ~ctl_rst_n_q;

  srf_clock_gate u_rdata_gate (
    .clk         (ctl_clk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!ctl_rst_n_q) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= read_value;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n_q) begin
      rresp_q <= RESP_OKAY;
    end else if (read_pending_q) begin
      rresp_q <= read_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // Turn the clear requests into one-cycle core pulses
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_q) begin
      clear_counters_seen_q <= 1'b0;
      clear_errors_seen_q <= 1'b0;
    end else begin
      clear_counters_seen_q <= clear_counters_q;
      clear_errors_seen_q <= clear_errors_q;
    end
  end

  assign clear_counters = clear_counters_q & ~clear_counters_seen_q;
  assign clear_errors = clear_errors_q & ~clear_errors_seen_q;

  // Hold the sticky error flags
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_q) begin
      illegal_sticky_q <= 1'b0;
      busy_sticky_q <= 1'b0;
    end else begin
      illegal_sticky_q <= (illegal_sticky_q & ~clear_errors) | event_illegal;
      busy_sticky_q <= (busy_sticky_q & ~clear_errors) | event_busy;
    end
  end

  // Count events while COUNT_EN is set
  srf_regs_counter u_grant_count (
    .core_clk (core_clk),
    .rst_n    (core_rst_n_q),
    .scan_en  (scan_en),
    .count    (grant_event & count_en_q),
    .clear    (clear_counters),
    .value    (grant_count)
  );

  srf_regs_counter u_cycle_count (
    .core_clk (core_clk),
    .rst_n    (core_rst_n_q),
    .scan_en  (scan_en),
    .count    (count_en_q),
    .clear    (clear_counters),
    .value    (cycle_count)
  );

  srf_regs_counter u_cmd_count (
    .core_clk (core_clk),
    .rst_n    (core_rst_n_q),
    .scan_en  (scan_en),
    .count    (event_cmd & count_en_q),
    .clear    (clear_counters),
    .value    (cmd_count)
  );

  srf_regs_counter u_reject_count (
    .core_clk (core_clk),
    .rst_n    (core_rst_n_q),
    .scan_en  (scan_en),
    .count    (event_reject & count_en_q),
    .clear    (clear_counters),
    .value    (reject_count)
  );

  // Drive the AXI outputs
  assign axi_awready = awready_q;
  assign axi_wready = wready_q;
  assign axi_bvalid = bvalid_q;
  assign axi_bresp = bresp_q;
  assign axi_arready = arready_q;
  assign axi_rvalid = rvalid_q;
  assign axi_rresp = rresp_q;
  assign axi_rdata = rdata_q;

endmodule
