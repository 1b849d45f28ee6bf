// Bank cluster slot

module srf_bank_cluster_slot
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

  output logic [31:0]          rd_data,
  output logic                 rd_valid,
  input  logic                 rd_ready,
  output logic                 rd_done,

  input  logic [31:0]          wr_data,
  input  logic                 wr_valid,
  output logic                 wr_ready
);

  localparam int PTR_BITS = (SB_DEPTH > 1) ? $clog2(SB_DEPTH) : 1;
  localparam int WORD_COUNT_BITS = LEN_BITS + 3;

  logic                       write_mode;
  logic [PTR_BITS-1:0]        head;
  logic [PTR_BITS-1:0]        tail;
  logic [2:0]                 index;
  logic [SB_DEPTH-1:0]        full;
  logic                       fill_valid;
  logic [PTR_BITS-1:0]        fill_entry;
  logic                       room_next;
  logic [SB_DEPTH-1:0][255:0] entry_data;

  logic                       accept;
  logic                       take;
  logic                       output_free;
  logic                       bypass;
  logic                       load;
  logic [31:0]                next_word;
  logic [WORD_COUNT_BITS-1:0] words_left;
  logic [WORD_COUNT_BITS-1:0] words_left_next;
  logic                       output_clk;

  // Decode the port handshakes
  assign accept = wr_valid & wr_ready;
  assign take = rd_valid & rd_ready;
  assign output_free = ~rd_valid | rd_ready;

  // Pass read data straight to a waiting port. An entry is released as its
  // last word moves into the port register, which at full rate is one cycle
  // before the cluster takes that word.
  assign bypass = fill_valid & (fill_entry == head);
  assign load = ~write_mode & output_free & (full[head] | bypass);

  srf_bank_slot_state #(
    .PIECES (8)
  ) u_state (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .start_write (start_write),
    .start_rows  (start_rows),
    .write_grant (write_grant),
    .read_grant  (read_grant),
    .push        (accept),
    .pop         (load),
    .write_mode  (write_mode),
    .head        (head),
    .tail        (tail),
    .index       (index),
    .full        (full),
    .fill_valid  (fill_valid),
    .fill_entry  (fill_entry),
    .room_next   (room_next),
    .req         (req)
  );

  srf_bank_slice #(
    .PIECE_BITS (32)
  ) u_slice (
    .clk        (clk),
    .scan_en    (scan_en),
    .write_mode (write_mode),
    .fill_valid (fill_valid),
    .fill_entry (fill_entry),
    .fill_data  (read_data),
    .push       (accept),
    .push_entry (tail),
    .push_index (index),
    .push_data  (wr_data),
    .entry_data (entry_data)
  );

  // Select the head entry for the SRAM write path
  assign head_data = entry_data[head];

  // Select the next word for the read port
  always_comb begin
    if (bypass) begin
      next_word = read_data[31:0];
    end else begin
      next_word = entry_data[head][index*32 +: 32];
    end
  end

  // Count the words of the stream
  always_comb begin
    words_left_next = words_left;
    if (accept | take) begin
      words_left_next = words_left - 1'b1;
    end
    if (start) begin
      words_left_next = {start_rows, 3'b000};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_left <= '0;
      wr_ready <= 1'b0;
      rd_valid <= 1'b0;
      rd_done <= 1'b0;
    end else begin
      words_left <= words_left_next;
      wr_ready <= (start ? start_write : write_mode) & (words_left_next != '0) & room_next;
      rd_valid <= (rd_valid & ~rd_ready) | load;
      rd_done <= take & (words_left == WORD_COUNT_BITS'(1));
    end
  end

  // Hold the read port word
  srf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rd_data <= next_word;
  end

  // Check the port protocol
  assert property (@(posedge clk) disable iff (!rst_n) !(accept | take) || (words_left != '0))
    else $error("cluster word beyond the stream length");

endmodule
