// Bank stream-buffer slice

module srf_bank_slice
  import srf_pkg::*;
#(
  parameter int PIECE_BITS = 32,
  localparam int PIECES = 256 / PIECE_BITS,
  localparam int PTR_BITS = (SB_DEPTH > 1) ? $clog2(SB_DEPTH) : 1,
  localparam int INDEX_BITS = $clog2(PIECES)
) (
  input  logic                          clk,
  input  logic                          scan_en,

  input  logic                          write_mode,
  input  logic                          fill_valid,
  input  logic [PTR_BITS-1:0]           fill_entry,
  input  logic [255:0]                  fill_data,
  input  logic                          push,
  input  logic [PTR_BITS-1:0]           push_entry,
  input  logic [INDEX_BITS-1:0]         push_index,
  input  logic [PIECE_BITS-1:0]         push_data,

  output logic [SB_DEPTH-1:0][255:0]    entry_data
);

  // One clock gate per entry piece (32 bits on cluster slots, 64 bits on
  // channel slots), so a piece write clocks only its own flops.
  for (genvar entry = 0; entry < SB_DEPTH; entry++) begin : g_entry
    for (genvar piece = 0; piece < PIECES; piece++) begin : g_piece
      logic fill_hit;
      logic push_hit;
      logic piece_enable;
      logic piece_clk;
      logic [PIECE_BITS-1:0] piece_data;

      assign fill_hit = fill_valid & (fill_entry == PTR_BITS'(entry));
      assign push_hit = push & (push_entry == PTR_BITS'(entry)) & (push_index == INDEX_BITS'(piece));
      assign piece_enable = fill_hit | push_hit;

      srf_clock_gate u_gate (
        .clk         (clk),
        .enable      (piece_enable),
        .test_enable (scan_en),
        .gated_clk   (piece_clk)
      );

      // Take the inbound piece or the SRAM read data
      always_ff @(posedge piece_clk) begin
        if (write_mode) begin
          piece_data <= push_data;
        end else begin
          piece_data <= fill_data[piece*PIECE_BITS +: PIECE_BITS];
        end
      end

      assign entry_data[entry][piece*PIECE_BITS +: PIECE_BITS] = piece_data;
    end
  end

endmodule
