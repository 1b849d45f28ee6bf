// SRF bank partition

module srf_bank
  import srf_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS_CORE-1:0]   scan_in,
  output logic [SCAN_CHAINS_CORE-1:0]   scan_out,

  input  logic                          grant_valid,
  input  logic [2:0]                    grant_slot,
  input  logic [ROW_BITS-1:0]           grant_row,
  input  logic                          grant_write,

  input  logic                          start_valid,
  input  logic [2:0]                    start_slot,
  input  logic                          start_write,
  input  logic [LEN_BITS-1:0]           start_rows,

  output logic [NUM_SLOTS-1:0]          req,
  output logic [NUM_CLUSTER_SLOTS-1:0]  rd_done,

  output logic [127:0]                  cl_rd_data,
  output logic [NUM_CLUSTER_SLOTS-1:0]  cl_rd_valid,
  input  logic [NUM_CLUSTER_SLOTS-1:0]  cl_rd_ready,
  input  logic [127:0]                  cl_wr_data,
  input  logic [NUM_CLUSTER_SLOTS-1:0]  cl_wr_valid,
  output logic [NUM_CLUSTER_SLOTS-1:0]  cl_wr_ready,

  input  logic [NUM_CHANS-1:0]          lane_in_valid,
  input  logic [64*NUM_CHANS-1:0]       lane_in_data,
  input  logic [NUM_CHANS-1:0]          lane_pull,
  output logic [NUM_CHANS-1:0]          lane_out_valid,
  output logic [64*NUM_CHANS-1:0]       lane_out_data
);

  logic                          rst_n;
  logic [NUM_SLOTS-1:0]          slot_select;
  logic [NUM_SLOTS-1:0]          write_grant;
  logic [NUM_SLOTS-1:0]          read_grant;
  logic [NUM_SLOTS-1:0]          start_select;
  logic [NUM_SLOTS-1:0][255:0]   head_data;
  logic [255:0]                  write_data;
  logic [255:0]                  read_data;
  logic                          read_pair;
  logic [127:0]                  rdata0_west;
  logic [127:0]                  rdata0_east;
  logic [127:0]                  rdata1_west;
  logic [127:0]                  rdata1_east;

  // Register the local reset
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // Tie off scan until the flow stitches the chains
  assign scan_out = '0;

  // Decode grant and start slots
  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_decode
    assign slot_select[slot] = (grant_slot == 3'(slot));
    assign write_grant[slot] = grant_valid & grant_write & slot_select[slot];
    assign read_grant[slot] = grant_valid & ~grant_write & slot_select[slot];
    assign start_select[slot] = start_valid & (start_slot == 3'(slot));
  end

  // Select the write data of the granted slot. The grant reaches the SRAM
  // pins in its own cycle, so each slot's head entry is selected ahead from
  // registered pointers and only this one-hot AND-OR follows the slot field.
  always_comb begin
    write_data = '0;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      write_data = write_data | (head_data[slot] & {256{slot_select[slot]}});
    end
  end

  // Access the pair that row[8] selects
  srf_sram u_sram0_west (
    .clk   (core_clk),
    .ce    (grant_valid & ~grant_row[8]),
    .we    (grant_write),
    .addr  (grant_row[7:0]),
    .wdata (write_data[127:0]),
    .rdata (rdata0_west)
  );

  srf_sram u_sram0_east (
    .clk   (core_clk),
    .ce    (grant_valid & ~grant_row[8]),
    .we    (grant_write),
    .addr  (grant_row[7:0]),
    .wdata (write_data[255:128]),
    .rdata (rdata0_east)
  );

  srf_sram u_sram1_west (
    .clk   (core_clk),
    .ce    (grant_valid & grant_row[8]),
    .we    (grant_write),
    .addr  (grant_row[7:0]),
    .wdata (write_data[127:0]),
    .rdata (rdata1_west)
  );

  srf_sram u_sram1_east (
    .clk   (core_clk),
    .ce    (grant_valid & grant_row[8]),
    .we    (grant_write),
    .addr  (grant_row[7:0]),
    .wdata (write_data[255:128]),
    .rdata (rdata1_east)
  );

  // Select the read data of the pair accessed last cycle
  always_ff @(posedge core_clk) begin
    read_pair <= grant_row[8];
  end

  assign read_data = read_pair ? {rdata1_east, rdata1_west} : {rdata0_east, rdata0_west};

  // Build the cluster slots
  for (genvar slot = 0; slot < NUM_CLUSTER_SLOTS; slot++) begin : g_cluster
    srf_bank_cluster_slot u_slot (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .start       (start_select[slot]),
      .start_write (start_write),
      .start_rows  (start_rows),
      .write_grant (write_grant[slot]),
      .read_grant  (read_grant[slot]),
      .read_data   (read_data),
      .head_data   (head_data[slot]),
      .req         (req[slot]),
      .rd_data     (cl_rd_data[32*slot +: 32]),
      .rd_valid    (cl_rd_valid[slot]),
      .rd_ready    (cl_rd_ready[slot]),
      .rd_done     (rd_done[slot]),
      .wr_data     (cl_wr_data[32*slot +: 32]),
      .wr_valid    (cl_wr_valid[slot]),
      .wr_ready    (cl_wr_ready[slot])
    );
  end

  // Build the channel slots
  for (genvar chan = 0; chan < NUM_CHANS; chan++) begin : g_channel
    srf_bank_channel_slot u_slot (
      .clk            (core_clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .start          (start_select[SLOT_MEM0 + chan]),
      .start_write    (start_write),
      .start_rows     (start_rows),
      .write_grant    (write_grant[SLOT_MEM0 + chan]),
      .read_grant     (read_grant[SLOT_MEM0 + chan]),
      .read_data      (read_data),
      .head_data      (head_data[SLOT_MEM0 + chan]),
      .req            (req[SLOT_MEM0 + chan]),
      .lane_in_valid  (lane_in_valid[chan]),
      .lane_in_data   (lane_in_data[64*chan +: 64]),
      .lane_pull      (lane_pull[chan]),
      .lane_out_valid (lane_out_valid[chan]),
      .lane_out_data  (lane_out_data[64*chan +: 64])
    );
  end

endmodule
