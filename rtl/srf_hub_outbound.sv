// Hub channel outbound path

module srf_hub_outbound
  import srf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  output logic [255:0] out_data,
  output logic         out_valid,
  input  logic         out_credit,

  input  logic         stream_start,
  input  logic [11:0]  start_words,
  input  logic         load,
  input  logic [1:0]   bank,
  input  logic         grant,
  output logic         done,

  output logic         lane_pull,
  input  logic [3:0]   lane_valid,
  input  logic [255:0] lane_data
);

  localparam int CREDIT_BITS = 6;
  localparam int AVAIL_BITS = $clog2(4 * SB_DEPTH + 1);
  localparam logic [AVAIL_BITS-1:0] AVAIL_MAX = AVAIL_BITS'(4 * SB_DEPTH);

  logic                   credit_in_q;
  logic [CREDIT_BITS-1:0] credit_count_q;
  logic [AVAIL_BITS-1:0]  avail_q;
  logic [AVAIL_BITS-1:0]  avail_refill;
  logic                   pull;
  logic                   pull_q;
  logic [3:0]             lane_valid_q;
  logic [3:0]             lane_clk;
  logic [255:0]           lane_data_q;
  logic                   word_valid;
  logic [255:0]           word;
  logic                   output_clk;
  logic                   out_valid_q;
  logic [255:0]           out_data_q;
  logic [11:0]            words_left_q;
  logic                   done_q;
  logic [CREDIT_BITS:0]   credit_balance_q;

  // Sample partner credits
  // This register has no reset so that a credit pulsed in the first cycle
  // after the partner leaves reset is caught here and counted one cycle later,
  // when the counter leaves its own reset.
  always_ff @(posedge clk) begin
    credit_in_q <= out_credit;
  end

  // Count credits held and words available in the slices
  // A refill counts in the cycle its grant pulse arrives. Counting it a cycle
  // later leaves the pull idle once every eight words at SB_DEPTH 2.
  assign avail_refill = (grant & ~load) ? AVAIL_BITS'(4) : '0;
  assign pull = (credit_count_q != '0) & ((avail_q != '0) | (avail_refill != '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count_q <= '0;
      avail_q <= '0;
      pull_q <= 1'b0;
    end else begin
      credit_count_q <= credit_count_q + CREDIT_BITS'(credit_in_q) - CREDIT_BITS'(pull);
      avail_q <= avail_q + avail_refill - AVAIL_BITS'(pull);
      pull_q <= pull;
    end
  end

  assign lane_pull = pull_q;

  // Register returning pieces
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_q <= '0;
    end else begin
      lane_valid_q <= lane_valid;
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_lane
    logic [63:0] piece_q;

    srf_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_valid[b]),
      .test_enable (test_enable),
      .gated_clk   (lane_clk[b])
    );

    always_ff @(posedge lane_clk[b]) begin
      piece_q <= lane_data[64*b +: 64];
    end

    assign lane_data_q[64*b +: 64] = piece_q;
  end

  // Rotate pieces back into word order
  assign word_valid = &lane_valid_q;

  for (genvar i = 0; i < NUM_BANKS; i++) begin : g_piece
    logic [1:0] source;

    assign source = 2'(i) + bank;
    assign word[64*i +: 64] = lane_data_q[64*source +: 64];
  end

  // Drive the output register
  srf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data_q <= word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= word_valid;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

  // Flag the last word of the stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_left_q <= '0;
      done_q <= 1'b0;
    end else begin
      if (stream_start) begin
        words_left_q <= start_words;
      end else begin
        words_left_q <= words_left_q - 12'(word_valid);
      end
      done_q <= word_valid & (words_left_q == 12'd1);
    end
  end

  assign done = done_q;

  // Check credits and lanes
  // The balance counts credits received less words driven and feeds only the
  // assertion below, so synthesis removes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_balance_q <= '0;
    end else begin
      credit_balance_q <= credit_balance_q + (CREDIT_BITS+1)'(credit_in_q) - (CREDIT_BITS+1)'(word_valid);
    end
  end

  word_has_credit: assert property (@(posedge clk) disable iff (!rst_n)
    !word_valid || (credit_balance_q != '0));

  credit_count_no_wrap: assert property (@(posedge clk) disable iff (!rst_n)
    !credit_in_q || pull || (credit_count_q != '1));

  avail_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    avail_q <= AVAIL_MAX);

  lanes_in_step: assert property (@(posedge clk) disable iff (!rst_n)
    (lane_valid_q == '0) || (lane_valid_q == '1));

  pieces_expected: assert property (@(posedge clk) disable iff (!rst_n)
    !word_valid || (words_left_q != '0));

endmodule
