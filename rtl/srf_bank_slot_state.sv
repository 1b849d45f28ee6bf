// Bank slot entry state

module srf_bank_slot_state
  import srf_pkg::*;
#(
  parameter int PIECES = 8,
  localparam int PTR_BITS = (SB_DEPTH > 1) ? $clog2(SB_DEPTH) : 1,
  localparam int INDEX_BITS = $clog2(PIECES)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start,
  input  logic                  start_write,
  input  logic [LEN_BITS-1:0]   start_rows,

  input  logic                  write_grant,
  input  logic                  read_grant,
  input  logic                  push,
  input  logic                  pop,

  output logic                  write_mode,
  output logic [PTR_BITS-1:0]   head,
  output logic [PTR_BITS-1:0]   tail,
  output logic [INDEX_BITS-1:0] index,
  output logic [SB_DEPTH-1:0]   full,
  output logic                  fill_valid,
  output logic [PTR_BITS-1:0]   fill_entry,
  output logic                  room_next,
  output logic                  req
);

  logic [SB_DEPTH-1:0]   reserved;
  logic [LEN_BITS-1:0]   rows_left;

  logic                  write_mode_next;
  logic [PTR_BITS-1:0]   head_next;
  logic [PTR_BITS-1:0]   tail_next;
  logic [INDEX_BITS-1:0] index_next;
  logic [SB_DEPTH-1:0]   full_next;
  logic [SB_DEPTH-1:0]   reserved_next;
  logic [LEN_BITS-1:0]   rows_left_next;
  logic                  req_next;

  logic [PTR_BITS-1:0]   head_step;
  logic [PTR_BITS-1:0]   tail_step;
  logic                  last_piece;

  // Step the entry pointers with wrap
  assign head_step = (head == PTR_BITS'(SB_DEPTH - 1)) ? '0 : head + 1'b1;
  assign tail_step = (tail == PTR_BITS'(SB_DEPTH - 1)) ? '0 : tail + 1'b1;
  assign last_piece = (index == INDEX_BITS'(PIECES - 1));

  always_comb begin
    write_mode_next = write_mode;
    head_next = head;
    tail_next = tail;
    index_next = index;
    full_next = full;
    reserved_next = reserved;
    rows_left_next = rows_left;

    // Land read data in the entry reserved last cycle
    if (fill_valid) begin
      full_next[fill_entry] = 1'b1;
    end

    // Reserve the next free entry for a read grant
    if (read_grant) begin
      reserved_next[tail] = 1'b1;
      tail_next = tail_step;
      rows_left_next = rows_left - 1'b1;
    end

    // Add an inbound piece to the tail entry
    if (push) begin
      index_next = index + 1'b1;
      if (last_piece) begin
        full_next[tail] = 1'b1;
        tail_next = tail_step;
      end
    end

    // Release the head entry once it is in the SRAM
    if (write_grant) begin
      full_next[head] = 1'b0;
      head_next = head_step;
    end

    // Take an outbound piece from the head entry
    if (pop) begin
      index_next = index + 1'b1;
      if (last_piece) begin
        full_next[head] = 1'b0;
        reserved_next[head] = 1'b0;
        head_next = head_step;
      end
    end

    // Clear the slot for a new stream
    if (start) begin
      write_mode_next = start_write;
      head_next = '0;
      tail_next = '0;
      index_next = '0;
      full_next = '0;
      reserved_next = '0;
      rows_left_next = start_write ? '0 : start_rows;
    end
  end

  // Compute the request from the next state
  assign room_next = ~full_next[tail_next];

  always_comb begin
    if (write_mode_next) begin
      req_next = |full_next;
    end else begin
      req_next = (rows_left_next != '0) & ~reserved_next[tail_next];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_mode <= 1'b0;
      head <= '0;
      tail <= '0;
      index <= '0;
      full <= '0;
      reserved <= '0;
      rows_left <= '0;
      fill_valid <= 1'b0;
      fill_entry <= '0;
      req <= 1'b0;
    end else begin
      write_mode <= write_mode_next;
      head <= head_next;
      tail <= tail_next;
      index <= index_next;
      full <= full_next;
      reserved <= reserved_next;
      rows_left <= rows_left_next;
      fill_valid <= read_grant;
      fill_entry <= tail;
      req <= req_next;
    end
  end

  // Check the entry protocol
  assert property (@(posedge clk) disable iff (!rst_n) !push || !full[tail])
    else $error("inbound piece written into a full entry");

  assert property (@(posedge clk) disable iff (!rst_n) !write_grant || full[head])
    else $error("write grant found no full head entry");

  assert property (@(posedge clk) disable iff (!rst_n) !read_grant || !reserved[tail])
    else $error("read grant found no free entry");

  assert property (@(posedge clk) disable iff (!rst_n) !read_grant || (rows_left != '0))
    else $error("read grant beyond the stream length");

  assert property (@(posedge clk) disable iff (!rst_n) !pop || full[head] || (fill_valid && (fill_entry == head)))
    else $error("outbound piece taken from an empty entry");

endmodule
