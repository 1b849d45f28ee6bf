// Hub FIFO depth check

module hub_fifo_depth_check #(
  parameter int DEPTH = 8,
  parameter int COUNT_BITS = 4
) ();

  localparam int COUNT_MAX = (1 << COUNT_BITS) - 1;
  localparam bit POWER_OF_TWO = (DEPTH > 0) && ((DEPTH & (DEPTH - 1)) == 0);

  // Refuse a depth that the pointers or the count cannot serve
  if (DEPTH < 2 || !POWER_OF_TWO || DEPTH > COUNT_MAX) begin : g_bad_depth
    $fatal(1, "HUB_FIFO_DEPTH FAIL depth %0d, where a power of two from 2 to %0d is due", DEPTH, COUNT_MAX);
  end else begin : g_depth
    $info("hub FIFO depth %0d checked", DEPTH);
  end

endmodule

// Check every instance
bind srf_hub_fifo hub_fifo_depth_check #(
  .DEPTH      (DEPTH),
  .COUNT_BITS ($bits(count))
) u_depth_check ();
