// Stream register file reference model

class srf_model;

  // bank contents and a known flag per 32-bit word
  bit [255:0] rows [4][512];
  bit [7:0] known [4][512];

  function new();
    for (int bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < 512; row++) begin
        rows[bank][row] = '0;
        known[bank][row] = '0;
      end
    end
  endfunction

  // Map a stream position to a row
  static function int stream_row(int start, int row_offset);
    return (start + row_offset) % 512;
  endfunction

  // Store a cluster word
  function void put_cluster_word(int bank, int start, int word, bit [31:0] data);
    int row;
    int lane;
    row = stream_row(start, word / 8);
    lane = word % 8;
    rows[bank][row][32*lane +: 32] = data;
    known[bank][row][lane] = 1'b1;
  endfunction

  // Look up a cluster word, returning 0 when it is not known
  function bit get_cluster_word(int bank, int start, int word, output bit [31:0] data);
    int row;
    int lane;
    row = stream_row(start, word / 8);
    lane = word % 8;
    data = rows[bank][row][32*lane +: 32];
    return known[bank][row][lane];
  endfunction

  // Store a channel word, one 64-bit piece per bank
  function void put_channel_word(int start_bank, int start, int word, bit [255:0] data);
    int row;
    int quarter;
    int bank;
    row = stream_row(start, word / 4);
    quarter = word % 4;
    for (int piece = 0; piece < 4; piece++) begin
      bank = (start_bank + piece) % 4;
      rows[bank][row][64*quarter +: 64] = data[64*piece +: 64];
      known[bank][row][2*quarter +: 2] = 2'b11;
    end
  endfunction

  // Look up a channel word, returning 0 when any piece is not known
  function bit get_channel_word(int start_bank, int start, int word, output bit [255:0] data);
    int row;
    int quarter;
    int bank;
    bit all_known;
    row = stream_row(start, word / 4);
    quarter = word % 4;
    all_known = 1'b1;
    for (int piece = 0; piece < 4; piece++) begin
      bank = (start_bank + piece) % 4;
      data[64*piece +: 64] = rows[bank][row][64*quarter +: 64];
      if (known[bank][row][2*quarter +: 2] != 2'b11) begin
        all_known = 1'b0;
      end
    end
    return all_known;
  endfunction

  // Forget rows that an aborted stream may have written
  function void forget_rows(int start, int count);
    int row;
    for (int offset = 0; offset < count; offset++) begin
      row = stream_row(start, offset);
      for (int bank = 0; bank < 4; bank++) begin
        known[bank][row] = '0;
      end
    end
  endfunction

  // Make a repeatable 32-bit data word from four keys
  static function bit [31:0] pattern(int unsigned a, int unsigned b, int unsigned c, int unsigned d);
    int unsigned x;
    x = a * 32'h9E3779B1;
    x = x ^ (b * 32'h85EBCA77);
    x = x ^ (c * 32'hC2B2AE3D);
    x = x ^ (d * 32'h27D4EB2F);
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

endclass
