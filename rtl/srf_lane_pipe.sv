// Hub to bank lane registers

module srf_lane_pipe
  import srf_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic [NUM_BANKS*NUM_CHANS-1:0]    hub_lane_in_valid,
  input  logic [NUM_BANKS*NUM_CHANS*64-1:0] hub_lane_in_data,
  input  logic [NUM_BANKS*NUM_CHANS-1:0]    hub_lane_pull,
  output logic [NUM_BANKS*NUM_CHANS-1:0]    hub_lane_out_valid,
  output logic [NUM_BANKS*NUM_CHANS*64-1:0] hub_lane_out_data,

  output logic [NUM_BANKS*NUM_CHANS-1:0]    bank_lane_in_valid,
  output logic [NUM_BANKS*NUM_CHANS*64-1:0] bank_lane_in_data,
  output logic [NUM_BANKS*NUM_CHANS-1:0]    bank_lane_pull,
  input  logic [NUM_BANKS*NUM_CHANS-1:0]    bank_lane_out_valid,
  input  logic [NUM_BANKS*NUM_CHANS*64-1:0] bank_lane_out_data
);

  localparam int NUM_LANES = NUM_BANKS * NUM_CHANS;

  logic [NUM_LANES-1:0]    in_valid_q;
  logic [NUM_LANES-1:0]    pull_q;
  logic [NUM_LANES-1:0]    out_valid_q;
  logic [NUM_LANES-1:0]    in_clk;
  logic [NUM_LANES-1:0]    out_clk;

  // Register valids and pulls
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_valid_q <= '0;
      pull_q <= '0;
      out_valid_q <= '0;
    end else begin
      in_valid_q <= hub_lane_in_valid;
      pull_q <= hub_lane_pull;
      out_valid_q <= bank_lane_out_valid;
    end
  end

  // Register lane data behind per-lane gates
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic [63:0] in_data_q;
    logic [63:0] out_data_q;

    srf_clock_gate u_in_gate (
      .clk         (core_clk),
      .enable      (hub_lane_in_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (in_clk[lane])
    );

    always_ff @(posedge in_clk[lane]) begin
      in_data_q <= hub_lane_in_data[64*lane +: 64];
    end

    srf_clock_gate u_out_gate (
      .clk         (core_clk),
      .enable      (bank_lane_out_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (out_clk[lane])
    );

    always_ff @(posedge out_clk[lane]) begin
      out_data_q <= bank_lane_out_data[64*lane +: 64];
    end

    assign bank_lane_in_data[64*lane +: 64] = in_data_q;
    assign hub_lane_out_data[64*lane +: 64] = out_data_q;
  end

  // Drive both sides
  assign bank_lane_in_valid = in_valid_q;
  assign bank_lane_pull = pull_q;
  assign hub_lane_out_valid = out_valid_q;

endmodule
