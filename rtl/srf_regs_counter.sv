// Event counter

module srf_regs_counter (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        count,
  input  logic        clear,
  output logic [31:0] value
);

  logic        enable;
  logic        gated_clk;
  logic [31:0] value_q;

  // Gate the counter's clock
  // The gate is also enabled in reset so that the reset value is loaded without an event.
  assign enable = count | clear | ~rst_n;

  srf_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Count, restarting at the clear
  // An event in the clear cycle is the first one counted after the clear.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      value_q <= '0;
    end else if (clear) begin
      value_q <= {31'd0, count};
    end else begin
      value_q <= value_q + 32'd1;
    end
  end

  assign value = value_q;

endmodule
