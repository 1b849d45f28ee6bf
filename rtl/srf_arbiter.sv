// Row grant arbiter

module srf_arbiter
  import srf_pkg::*;
(
  input  logic                                      core_clk,
  input  logic                                      rst_n,

  input  logic [NUM_BANKS-1:0][NUM_SLOTS-1:0]       bank_req,
  input  logic [NUM_SLOTS-1:0]                      can_grant,
  input  logic [NUM_SLOTS-1:0]                      slot_write,
  input  logic [NUM_SLOTS-1:0][ROW_BITS-1:0]        next_row,
  output logic [NUM_SLOTS-1:0]                      grant_pick,

  output logic                                      grant_valid,
  output logic [2:0]                                grant_slot,
  output logic [ROW_BITS-1:0]                       grant_row,
  output logic                                      grant_write,
  output logic [NUM_CHANS-1:0]                      hub_grant,
  output logic                                      grant_event
);

  logic [NUM_SLOTS-1:0]         all_banks_req;
  logic [NUM_SLOTS-1:0]         rate_mask;
  logic [NUM_SLOTS-1:0]         eligible;
  logic                         channel_any;
  logic [NUM_CLUSTER_SLOTS-1:0] cluster_eligible;
  logic [NUM_CLUSTER_SLOTS-1:0] cluster_pick;
  logic [1:0]                   cluster_index;
  logic [1:0]                   candidate;
  logic [2:0]                   pick_slot;
  logic [ROW_BITS-1:0]          pick_row;
  logic                         pick_write;
  logic [NUM_CHANS-1:0]         store_pick;

  logic [NUM_SLOTS-1:0]         in_flight_q;
  logic [1:0]                   round_robin_q;
  logic [NUM_CHANS-1:0]         store_grant_1_q;
  logic [NUM_CHANS-1:0]         store_grant_2_q;
  logic [NUM_CHANS-1:0]         rate_block_q;
  logic                         grant_valid_q;
  logic [2:0]                   grant_slot_q;
  logic [ROW_BITS-1:0]          grant_row_q;
  logic                         grant_write_q;

  // AND the requests of the four banks
  always_comb begin
    all_banks_req = '1;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      all_banks_req = all_banks_req & bank_req[bank];
    end
  end

  // Mask slots in flight or rate blocked
  assign rate_mask = {rate_block_q, {NUM_CLUSTER_SLOTS{1'b0}}};
  assign eligible = all_banks_req & can_grant & ~in_flight_q & ~rate_mask;

  // Give channels fixed priority
  assign channel_any = |eligible[SLOT_NET:SLOT_MEM0];
  assign grant_pick[SLOT_MEM0] = eligible[SLOT_MEM0];
  assign grant_pick[SLOT_MEM1] = eligible[SLOT_MEM1] & ~eligible[SLOT_MEM0];
  assign grant_pick[SLOT_NET] = eligible[SLOT_NET] & ~eligible[SLOT_MEM1] & ~eligible[SLOT_MEM0];

  // Pick a cluster slot round robin
  assign cluster_eligible = eligible[NUM_CLUSTER_SLOTS-1:0];

  always_comb begin
    cluster_pick = '0;
    cluster_index = round_robin_q;
    for (int step = NUM_CLUSTER_SLOTS - 1; step >= 0; step--) begin
      candidate = round_robin_q + 2'(step);
      if (cluster_eligible[candidate]) begin
        cluster_pick = '0;
        cluster_pick[candidate] = 1'b1;
        cluster_index = candidate;
      end
    end
  end

  assign grant_pick[NUM_CLUSTER_SLOTS-1:0] = cluster_pick & {NUM_CLUSTER_SLOTS{~channel_any}};

  // Select the granted slot's row and direction
  always_comb begin
    pick_slot = '0;
    pick_row = '0;
    pick_write = 1'b0;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      if (grant_pick[slot]) begin
        pick_slot = pick_slot | 3'(slot);
        pick_row = pick_row | next_row[slot];
        pick_write = pick_write | slot_write[slot];
      end
    end
  end

  // Load the grant register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      grant_valid_q <= 1'b0;
      in_flight_q <= '0;
    end else begin
      grant_valid_q <= |eligible;
      in_flight_q <= grant_pick;
    end
  end

  // The slot, row and direction fields have no reset because grant_valid qualifies them.
  always_ff @(posedge core_clk) begin
    grant_slot_q <= pick_slot;
    grant_row_q <= pick_row;
    grant_write_q <= pick_write;
  end

  // Advance the pointer past the granted cluster slot
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      round_robin_q <= '0;
    end else if (|grant_pick[NUM_CLUSTER_SLOTS-1:0]) begin
      round_robin_q <= cluster_index + 2'd1;
    end
  end

  // Block a store slot for three cycles after its grant
  // A store granted more often than once in four cycles would delay an inbound channel's grant
  // long enough for its slice entry to be overwritten before it reaches the SRAM.
  assign store_pick = grant_pick[SLOT_NET:SLOT_MEM0] & ~slot_write[SLOT_NET:SLOT_MEM0];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      store_grant_1_q <= '0;
      store_grant_2_q <= '0;
      rate_block_q <= '0;
    end else begin
      store_grant_1_q <= store_pick;
      store_grant_2_q <= store_grant_1_q;
      rate_block_q <= store_pick | store_grant_1_q | store_grant_2_q;
    end
  end

  // Drive the grant outputs
  assign grant_valid = grant_valid_q;
  assign grant_slot = grant_slot_q;
  assign grant_row = grant_row_q;
  assign grant_write = grant_write_q;
  assign hub_grant = in_flight_q[SLOT_NET:SLOT_MEM0];
  assign grant_event = grant_valid_q;

endmodule
