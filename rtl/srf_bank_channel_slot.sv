// Bank channel slot

module srf_bank_channel_slot
  import srf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 start,
  input  logic                 start_write,
  input  logic [LEN_BITS-1:0]  start_rows,

  input  logic                 write_grant,
  input  logic                 read_grant,
  input  logic [255:0]         read_data,
  output logic [255:0]         head_data,
  output logic                 req,

  input  logic                 lane_in_valid,
  input  logic [63:0]          lane_in_data,
  input  logic                 lane_pull,
  output logic                 lane_out_valid,
  output logic [63:0]          lane_out_data
);

  localparam int PTR_BITS = (SB_DEPTH > 1) ? $clog2(SB_DEPTH) : 1;

  logic                       write_mode;
  logic [PTR_BITS-1:0]        head;
  logic [PTR_BITS-1:0]        tail;
  logic [1:0]                 index;
  logic [SB_DEPTH-1:0]        full;
  logic                       fill_valid;
  logic [PTR_BITS-1:0]        fill_entry;
  logic [SB_DEPTH-1:0][255:0] entry_data;

  logic                       piece_valid;
  logic [63:0]                piece_data;
  logic                       pull;
  logic                       piece_clk;
  logic                       out_clk;

  // Register the inbound lane and the pull
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      piece_valid <= 1'b0;
      pull <= 1'b0;
    end else begin
      piece_valid <= lane_in_valid;
      pull <= lane_pull;
    end
  end

  srf_clock_gate u_piece_gate (
    .clk         (clk),
    .enable      (lane_in_valid),
    .test_enable (scan_en),
    .gated_clk   (piece_clk)
  );

  always_ff @(posedge piece_clk) begin
    piece_data <= lane_in_data;
  end

  srf_bank_slot_state #(
    .PIECES (4)
  ) u_state (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .start_write (start_write),
    .start_rows  (start_rows),
    .write_grant (write_grant),
    .read_grant  (read_grant),
    .push        (piece_valid),
    .pop         (pull),
    .write_mode  (write_mode),
    .head        (head),
    .tail        (tail),
    .index       (index),
    .full        (full),
    .fill_valid  (fill_valid),
    .fill_entry  (fill_entry),
    .room_next   (),
    .req         (req)
  );

  srf_bank_slice #(
    .PIECE_BITS (64)
  ) u_slice (
    .clk        (clk),
    .scan_en    (scan_en),
    .write_mode (write_mode),
    .fill_valid (fill_valid),
    .fill_entry (fill_entry),
    .fill_data  (read_data),
    .push       (piece_valid),
    .push_entry (tail),
    .push_index (index),
    .push_data  (piece_data),
    .entry_data (entry_data)
  );

  // Select the head entry for the SRAM write path
  assign head_data = entry_data[head];

  // Send the head piece back on the outbound lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_out_valid <= 1'b0;
    end else begin
      lane_out_valid <= pull;
    end
  end

  srf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pull),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    lane_out_data <= entry_data[head][index*64 +: 64];
  end

  // Check the lane protocol
  assert property (@(posedge clk) disable iff (!rst_n) !pull || (!write_mode & full[head]))
    else $error("pull found an empty head entry");

  assert property (@(posedge clk) disable iff (!rst_n) !piece_valid || write_mode)
    else $error("inbound piece with no load stream on the slot");

endmodule
