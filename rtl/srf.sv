// Stream register file top level

module srf
  import srf_pkg::*;
(
  input  logic         core_clk,
  input  logic         ctl_clk,
  input  logic         core_rst_n,
  input  logic         ctl_rst_n,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  output logic [127:0] cl0_rd_data,
  output logic [3:0]   cl0_rd_valid,
  input  logic [3:0]   cl0_rd_ready,
  input  logic [127:0] cl0_wr_data,
  input  logic [3:0]   cl0_wr_valid,
  output logic [3:0]   cl0_wr_ready,

  output logic [127:0] cl1_rd_data,
  output logic [3:0]   cl1_rd_valid,
  input  logic [3:0]   cl1_rd_ready,
  input  logic [127:0] cl1_wr_data,
  input  logic [3:0]   cl1_wr_valid,
  output logic [3:0]   cl1_wr_ready,

  output logic [127:0] cl2_rd_data,
  output logic [3:0]   cl2_rd_valid,
  input  logic [3:0]   cl2_rd_ready,
  input  logic [127:0] cl2_wr_data,
  input  logic [3:0]   cl2_wr_valid,
  output logic [3:0]   cl2_wr_ready,

  output logic [127:0] cl3_rd_data,
  output logic [3:0]   cl3_rd_valid,
  input  logic [3:0]   cl3_rd_ready,
  input  logic [127:0] cl3_wr_data,
  input  logic [3:0]   cl3_wr_valid,
  output logic [3:0]   cl3_wr_ready,

  input  logic [63:0]  cmd_data,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  output logic [6:0]   cmd_busy,

  input  logic [255:0] mem0_in_data,
  input  logic         mem0_in_valid,
  output logic         mem0_in_credit,
  output logic [255:0] mem0_out_data,
  output logic         mem0_out_valid,
  input  logic         mem0_out_credit,

  input  logic [255:0] mem1_in_data,
  input  logic         mem1_in_valid,
  output logic         mem1_in_credit,
  output logic [255:0] mem1_out_data,
  output logic         mem1_out_valid,
  input  logic         mem1_out_credit,

  input  logic [255:0] net_in_data,
  input  logic         net_in_valid,
  output logic         net_in_credit,
  output logic [255:0] net_out_data,
  output logic         net_out_valid,
  input  logic         net_out_credit,

  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready
);

  localparam int NUM_LANES = NUM_BANKS * NUM_CHANS;

  // Resets
  logic                                      core_rst_n_q;
  logic                                      ctl_rst_n_q;
  logic                                      core_rst_n_q2;

  // Grant and start message
  logic                                      grant_valid;
  logic [2:0]                                grant_slot;
  logic [ROW_BITS-1:0]                       grant_row;
  logic                                      grant_write;
  logic                                      grant_event;
  logic [NUM_CHANS-1:0]                      hub_grant;
  logic                                      start_valid;
  logic [2:0]                                start_slot;
  logic                                      start_write;
  logic [LEN_BITS-1:0]                       start_rows;
  logic [1:0]                                start_bank;

  // Descriptors and arbiter
  logic [NUM_BANKS-1:0][NUM_SLOTS-1:0]       bank_req;
  logic [NUM_BANKS-1:0][NUM_CLUSTER_SLOTS-1:0] rd_done;
  logic [NUM_CHANS-1:0]                      out_done;
  logic [NUM_SLOTS-1:0]                      grant_pick;
  logic [NUM_SLOTS-1:0]                      can_grant;
  logic [NUM_SLOTS-1:0]                      slot_write;
  logic [NUM_SLOTS-1:0][ROW_BITS-1:0]        next_row;
  logic                                      event_cmd;
  logic                                      event_reject;
  logic                                      event_illegal;
  logic                                      event_busy;

  // Lanes
  logic [NUM_LANES-1:0]                      hub_lane_in_valid;
  logic [NUM_LANES*64-1:0]                   hub_lane_in_data;
  logic [NUM_LANES-1:0]                      hub_lane_pull;
  logic [NUM_LANES-1:0]                      hub_lane_out_valid;
  logic [NUM_LANES*64-1:0]                   hub_lane_out_data;
  logic [NUM_LANES-1:0]                      bank_lane_in_valid;
  logic [NUM_LANES*64-1:0]                   bank_lane_in_data;
  logic [NUM_LANES-1:0]                      bank_lane_pull;
  logic [NUM_LANES-1:0]                      bank_lane_out_valid;
  logic [NUM_LANES*64-1:0]                   bank_lane_out_data;

  // Register the reset ports
  always_ff @(posedge core_clk) begin
    core_rst_n_q <= core_rst_n;
  end

  always_ff @(posedge ctl_clk) begin
    ctl_rst_n_q <= ctl_rst_n;
  end

  // Register the core reset for the top's own core units
  always_ff @(posedge core_clk) begin
    core_rst_n_q2 <= core_rst_n_q;
  end

  // Tie the scan outputs until the chains are stitched
  assign scan_out = '0;

  // Chain the partitions' scan paths from the hub east through the banks.
  // The flow stitches them in this order, so the partitions' scan inputs
  // are wired the same in the synthesized and the final netlist.
  logic [SCAN_CHAINS_CORE-1:0] hub_scan_out;
  logic [SCAN_CHAINS_CORE-1:0] bank0_scan_out;
  logic [SCAN_CHAINS_CORE-1:0] bank1_scan_out;
  logic [SCAN_CHAINS_CORE-1:0] bank2_scan_out;

  // Banks
  srf_bank u_bank0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_q),
    .scan_en        (scan_en),
    .scan_in        (hub_scan_out),
    .scan_out       (bank0_scan_out),
    .grant_valid    (grant_valid),
    .grant_slot     (grant_slot),
    .grant_row      (grant_row),
    .grant_write    (grant_write),
    .start_valid    (start_valid),
    .start_slot     (start_slot),
    .start_write    (start_write),
    .start_rows     (start_rows),
    .req            (bank_req[0]),
    .rd_done        (rd_done[0]),
    .cl_rd_data     (cl0_rd_data),
    .cl_rd_valid    (cl0_rd_valid),
    .cl_rd_ready    (cl0_rd_ready),
    .cl_wr_data     (cl0_wr_data),
    .cl_wr_valid    (cl0_wr_valid),
    .cl_wr_ready    (cl0_wr_ready),
    .lane_in_valid  (bank_lane_in_valid[2:0]),
    .lane_in_data   (bank_lane_in_data[191:0]),
    .lane_pull      (bank_lane_pull[2:0]),
    .lane_out_valid (bank_lane_out_valid[2:0]),
    .lane_out_data  (bank_lane_out_data[191:0])
  );

  srf_bank u_bank1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_q),
    .scan_en        (scan_en),
    .scan_in        (bank0_scan_out),
    .scan_out       (bank1_scan_out),
    .grant_valid    (grant_valid),
    .grant_slot     (grant_slot),
    .grant_row      (grant_row),
    .grant_write    (grant_write),
    .start_valid    (start_valid),
    .start_slot     (start_slot),
    .start_write    (start_write),
    .start_rows     (start_rows),
    .req            (bank_req[1]),
    .rd_done        (rd_done[1]),
    .cl_rd_data     (cl1_rd_data),
    .cl_rd_valid    (cl1_rd_valid),
    .cl_rd_ready    (cl1_rd_ready),
    .cl_wr_data     (cl1_wr_data),
    .cl_wr_valid    (cl1_wr_valid),
    .cl_wr_ready    (cl1_wr_ready),
    .lane_in_valid  (bank_lane_in_valid[5:3]),
    .lane_in_data   (bank_lane_in_data[383:192]),
    .lane_pull      (bank_lane_pull[5:3]),
    .lane_out_valid (bank_lane_out_valid[5:3]),
    .lane_out_data  (bank_lane_out_data[383:192])
  );

  srf_bank u_bank2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_q),
    .scan_en        (scan_en),
    .scan_in        (bank1_scan_out),
    .scan_out       (bank2_scan_out),
    .grant_valid    (grant_valid),
    .grant_slot     (grant_slot),
    .grant_row      (grant_row),
    .grant_write    (grant_write),
    .start_valid    (start_valid),
    .start_slot     (start_slot),
    .start_write    (start_write),
    .start_rows     (start_rows),
    .req            (bank_req[2]),
    .rd_done        (rd_done[2]),
    .cl_rd_data     (cl2_rd_data),
    .cl_rd_valid    (cl2_rd_valid),
    .cl_rd_ready    (cl2_rd_ready),
    .cl_wr_data     (cl2_wr_data),
    .cl_wr_valid    (cl2_wr_valid),
    .cl_wr_ready    (cl2_wr_ready),
    .lane_in_valid  (bank_lane_in_valid[8:6]),
    .lane_in_data   (bank_lane_in_data[575:384]),
    .lane_pull      (bank_lane_pull[8:6]),
    .lane_out_valid (bank_lane_out_valid[8:6]),
    .lane_out_data  (bank_lane_out_data[575:384])
  );

  srf_bank u_bank3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_q),
    .scan_en        (scan_en),
    .scan_in        (bank2_scan_out),
    .scan_out       (),
    .grant_valid    (grant_valid),
    .grant_slot     (grant_slot),
    .grant_row      (grant_row),
    .grant_write    (grant_write),
    .start_valid    (start_valid),
    .start_slot     (start_slot),
    .start_write    (start_write),
    .start_rows     (start_rows),
    .req            (bank_req[3]),
    .rd_done        (rd_done[3]),
    .cl_rd_data     (cl3_rd_data),
    .cl_rd_valid    (cl3_rd_valid),
    .cl_rd_ready    (cl3_rd_ready),
    .cl_wr_data     (cl3_wr_data),
    .cl_wr_valid    (cl3_wr_valid),
    .cl_wr_ready    (cl3_wr_ready),
    .lane_in_valid  (bank_lane_in_valid[11:9]),
    .lane_in_data   (bank_lane_in_data[767:576]),
    .lane_pull      (bank_lane_pull[11:9]),
    .lane_out_valid (bank_lane_out_valid[11:9]),
    .lane_out_data  (bank_lane_out_data[767:576])
  );

  // Hub
  srf_hub u_hub (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n_q),
    .scan_en         (scan_en),
    .scan_in         (scan_in[SCAN_CHAINS_CORE-1:0]),
    .scan_out        (hub_scan_out),
    .mem0_in_data    (mem0_in_data),
    .mem0_in_valid   (mem0_in_valid),
    .mem0_in_credit  (mem0_in_credit),
    .mem0_out_data   (mem0_out_data),
    .mem0_out_valid  (mem0_out_valid),
    .mem0_out_credit (mem0_out_credit),
    .mem1_in_data    (mem1_in_data),
    .mem1_in_valid   (mem1_in_valid),
    .mem1_in_credit  (mem1_in_credit),
    .mem1_out_data   (mem1_out_data),
    .mem1_out_valid  (mem1_out_valid),
    .mem1_out_credit (mem1_out_credit),
    .net_in_data     (net_in_data),
    .net_in_valid    (net_in_valid),
    .net_in_credit   (net_in_credit),
    .net_out_data    (net_out_data),
    .net_out_valid   (net_out_valid),
    .net_out_credit  (net_out_credit),
    .start_valid     (start_valid),
    .start_slot      (start_slot),
    .start_write     (start_write),
    .start_rows      (start_rows),
    .start_bank      (start_bank),
    .hub_grant       (hub_grant),
    .out_done        (out_done),
    .lane_in_valid   (hub_lane_in_valid),
    .lane_in_data    (hub_lane_in_data),
    .lane_pull       (hub_lane_pull),
    .lane_out_valid  (hub_lane_out_valid),
    .lane_out_data   (hub_lane_out_data)
  );

  // Arbiter
  srf_arbiter u_arbiter (
    .core_clk    (core_clk),
    .rst_n       (core_rst_n_q2),
    .bank_req    (bank_req),
    .can_grant   (can_grant),
    .slot_write  (slot_write),
    .next_row    (next_row),
    .grant_pick  (grant_pick),
    .grant_valid (grant_valid),
    .grant_slot  (grant_slot),
    .grant_row   (grant_row),
    .grant_write (grant_write),
    .hub_grant   (hub_grant),
    .grant_event (grant_event)
  );

  // Descriptors
  srf_descriptors u_descriptors (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_q2),
    .cmd_data      (cmd_data),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_busy      (cmd_busy),
    .grant_pick    (grant_pick),
    .can_grant     (can_grant),
    .slot_write    (slot_write),
    .next_row      (next_row),
    .start_valid   (start_valid),
    .start_slot    (start_slot),
    .start_write   (start_write),
    .start_rows    (start_rows),
    .start_bank    (start_bank),
    .rd_done       (rd_done),
    .out_done      (out_done),
    .event_cmd     (event_cmd),
    .event_reject  (event_reject),
    .event_illegal (event_illegal),
    .event_busy    (event_busy)
  );

  // Registers
  srf_regs u_regs (
    .core_clk      (core_clk),
    .ctl_clk       (ctl_clk),
    .core_rst_n    (core_rst_n_q),
    .ctl_rst_n     (ctl_rst_n_q),
    .scan_en       (scan_en),
    .grant_event   (grant_event),
    .event_cmd     (event_cmd),
    .event_reject  (event_reject),
    .event_illegal (event_illegal),
    .event_busy    (event_busy),
    .slot_busy     (cmd_busy),
    .axi_awaddr    (axi_awaddr),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready)
  );

  // Lane registers
  srf_lane_pipe u_lane_pipe (
    .core_clk            (core_clk),
    .rst_n               (core_rst_n_q2),
    .scan_en             (scan_en),
    .hub_lane_in_valid   (hub_lane_in_valid),
    .hub_lane_in_data    (hub_lane_in_data),
    .hub_lane_pull       (hub_lane_pull),
    .hub_lane_out_valid  (hub_lane_out_valid),
    .hub_lane_out_data   (hub_lane_out_data),
    .bank_lane_in_valid  (bank_lane_in_valid),
    .bank_lane_in_data   (bank_lane_in_data),
    .bank_lane_pull      (bank_lane_pull),
    .bank_lane_out_valid (bank_lane_out_valid),
    .bank_lane_out_data  (bank_lane_out_data)
  );

endmodule
