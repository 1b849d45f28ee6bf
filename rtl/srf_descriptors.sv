// Stream descriptors

module srf_descriptors
  import srf_pkg::*;
(
  input  logic                                      core_clk,
  input  logic                                      rst_n,

  input  logic [63:0]                               cmd_data,
  input  logic                                      cmd_valid,
  output logic                                      cmd_ready,
  output logic [NUM_SLOTS-1:0]                      cmd_busy,

  input  logic [NUM_SLOTS-1:0]                      grant_pick,
  output logic [NUM_SLOTS-1:0]                      can_grant,
  output logic [NUM_SLOTS-1:0]                      slot_write,
  output logic [NUM_SLOTS-1:0][ROW_BITS-1:0]        next_row,

  output logic                                      start_valid,
  output logic [2:0]                                start_slot,
  output logic                                      start_write,
  output logic [LEN_BITS-1:0]                       start_rows,
  output logic [1:0]                                start_bank,

  input  logic [NUM_BANKS-1:0][NUM_CLUSTER_SLOTS-1:0] rd_done,
  input  logic [NUM_CHANS-1:0]                      out_done,

  output logic                                      event_cmd,
  output logic                                      event_reject,
  output logic                                      event_illegal,
  output logic                                      event_busy
);

  // Command input register
  logic                  cmd_ready_q;
  logic                  cmd_valid_q;
  logic [24:0]           cmd_fields_q;
  logic                  cmd_reserved_q;

  // Decoded command
  logic [2:0]            cmd_slot;
  logic                  cmd_write;
  logic [ROW_BITS-1:0]   cmd_row;
  logic [LEN_BITS-1:0]   cmd_rows;
  logic [1:0]            cmd_bank;
  logic                  rows_illegal;
  logic                  bank_illegal;
  logic                  illegal;
  logic [7:0]            busy_lookup;
  logic                  slot_busy;
  logic                  accept;
  logic [NUM_SLOTS-1:0]  load;

  // Descriptor state
  logic [NUM_SLOTS-1:0]                   busy_q;
  logic [NUM_SLOTS-1:0]                   write_q;
  logic [NUM_SLOTS-1:0][ROW_BITS-1:0]     next_row_q;
  logic [NUM_SLOTS-1:0][LEN_BITS-1:0]     rows_left_q;
  logic [NUM_SLOTS-1:0]                   last_row_q;
  logic [NUM_SLOTS-1:0]                   can_grant_q;
  logic [NUM_SLOTS-1:0]                   write_last_q;
  logic [NUM_CLUSTER_SLOTS-1:0][NUM_BANKS-1:0] done_seen_q;
  logic [NUM_CLUSTER_SLOTS-1:0][NUM_BANKS-1:0] done_now;
  logic [NUM_SLOTS-1:0]                   stream_end;
  logic [NUM_SLOTS-1:0]                   cmd_busy_q;

  // Start message and events
  logic                  start_valid_q;
  logic [2:0]            start_slot_q;
  logic                  start_write_q;
  logic [LEN_BITS-1:0]   start_rows_q;
  logic [1:0]            start_bank_q;
  logic                  event_cmd_q;
  logic                  event_reject_q;
  logic                  event_illegal_q;
  logic                  event_busy_q;

  // Register the command port
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cmd_ready_q <= 1'b0;
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_ready_q <= 1'b1;
      cmd_valid_q <= cmd_valid & cmd_ready_q;
    end
  end

  always_ff @(posedge core_clk) begin
    cmd_fields_q <= cmd_data[24:0];
    cmd_reserved_q <= |cmd_data[63:25];
  end

  // Decode the command
  assign cmd_slot = cmd_fields_q[2:0];
  assign cmd_write = cmd_fields_q[3];
  assign cmd_row = cmd_fields_q[12:4];
  assign cmd_rows = cmd_fields_q[22:13];
  assign cmd_bank = cmd_fields_q[24:23];

  // Check legality and the slot's busy flag
  assign rows_illegal = (cmd_rows == '0) | (cmd_rows[9] & |cmd_rows[8:0]);
  assign bank_illegal = ~cmd_slot[2] & |cmd_bank;
  assign illegal = (cmd_slot == 3'd7) | rows_illegal | bank_illegal | cmd_reserved_q;
  assign busy_lookup = {1'b0, busy_q};
  assign slot_busy = busy_lookup[cmd_slot];
  assign accept = cmd_valid_q & ~illegal & ~slot_busy;

  always_comb begin
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      load[slot] = accept & (cmd_slot == 3'(slot));
    end
  end

  // Find the end of each stream
  // A cluster read ends when every bank has pulsed rd_done, a store when the hub has sent its last word,
  // and a stream into the SRF once its last row grant has reached the SRAM pins.
  always_comb begin
    for (int slot = 0; slot < NUM_CLUSTER_SLOTS; slot++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        done_now[slot][bank] = done_seen_q[slot][bank] | rd_done[bank][slot];
      end
      stream_end[slot] = write_last_q[slot] | (busy_q[slot] & ~write_q[slot] & ~can_grant_q[slot] & &done_now[slot]);
    end
    for (int chan = 0; chan < NUM_CHANS; chan++) begin
      stream_end[SLOT_MEM0 + chan] = write_last_q[SLOT_MEM0 + chan] | (busy_q[SLOT_MEM0 + chan] & ~write_q[SLOT_MEM0 + chan] & out_done[chan]);
    end
  end

  // Update the busy flags
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      cmd_busy_q <= '0;
    end else begin
      busy_q <= load | (busy_q & ~stream_end);
      cmd_busy_q <= busy_q;
    end
  end

  // Collect rd_done pulses of cluster reads
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      done_seen_q <= '0;
    end else begin
      for (int slot = 0; slot < NUM_CLUSTER_SLOTS; slot++) begin
        if (load[slot]) begin
          done_seen_q[slot] <= '0;
        end else begin
          done_seen_q[slot] <= done_now[slot];
        end
      end
    end
  end

  // Load a descriptor or retire a granted row
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      can_grant_q <= '0;
      write_last_q <= '0;
    end else begin
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        if (load[slot]) begin
          can_grant_q[slot] <= 1'b1;
        end else if (grant_pick[slot]) begin
          can_grant_q[slot] <= ~last_row_q[slot];
        end
        write_last_q[slot] <= grant_pick[slot] & last_row_q[slot] & write_q[slot];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      if (load[slot]) begin
        write_q[slot] <= cmd_write;
        next_row_q[slot] <= cmd_row;
        rows_left_q[slot] <= cmd_rows;
        last_row_q[slot] <= (cmd_rows == LEN_BITS'(1));
      end else if (grant_pick[slot]) begin
        next_row_q[slot] <= next_row_q[slot] + ROW_BITS'(1);
        rows_left_q[slot] <= rows_left_q[slot] - LEN_BITS'(1);
        last_row_q[slot] <= (rows_left_q[slot] == LEN_BITS'(2));
      end
    end
  end

  // Send the start message
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      start_valid_q <= 1'b0;
    end else begin
      start_valid_q <= accept;
    end
  end

  always_ff @(posedge core_clk) begin
    start_slot_q <= cmd_slot;
    start_write_q <= cmd_write;
    start_rows_q <= cmd_rows;
    start_bank_q <= cmd_bank;
  end

  // Register the command events
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      event_cmd_q <= 1'b0;
      event_reject_q <= 1'b0;
      event_illegal_q <= 1'b0;
      event_busy_q <= 1'b0;
    end else begin
      event_cmd_q <= accept;
      event_reject_q <= cmd_valid_q & (illegal | slot_busy);
      event_illegal_q <= cmd_valid_q & illegal;
      event_busy_q <= cmd_valid_q & ~illegal & slot_busy;
    end
  end

  // Drive the outputs
  assign cmd_ready = cmd_ready_q;
  assign cmd_busy = cmd_busy_q;
  assign can_grant = can_grant_q;
  assign slot_write = write_q;
  assign next_row = next_row_q;
  assign start_valid = start_valid_q;
  assign start_slot = start_slot_q;
  assign start_write = start_write_q;
  assign start_rows = start_rows_q;
  assign start_bank = start_bank_q;
  assign event_cmd = event_cmd_q;
  assign event_reject = event_reject_q;
  assign event_illegal = event_illegal_q;
  assign event_busy = event_busy_q;

endmodule
