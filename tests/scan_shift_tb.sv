// Scan shift test of one level's netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;
  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_CYCLES = 65536;
  localparam int VERIFY_CYCLES = 256;

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Only the clocks and the scan ports are driven. Every other input floats,
  // since scan_en selects the scan path of every flop and opens every clock
  // gate.
`ifdef SCAN_CONTROL_CLOCK
  `SCAN_DUT dut (
    .core_clk (clock),
    .ctl_clk  (clock),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  `SCAN_DUT dut (
    .core_clk (clock),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // Shift at 100 MHz
  always #(PERIOD / 2) clock = ~clock;

  // Pattern driven into each chain, one entry per cycle
  logic [CHAINS-1:0] driven [0:MAX_CYCLES-1];

  // Chain state. Every flop starts unknown, so a chain's scan_out stays
  // unknown until the first driven bit reaches it, and the cycle in which
  // it becomes known is the chain's length.
  int length [CHAINS];
  int verified [CHAINS];
  int failed [CHAINS];

  int cycles;
  int flops;
  int cycle;
  int done;
  int waiting;
  int placed;
  int errors;
  logic expected;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = MAX_CYCLES;
    end
    if (cycles > MAX_CYCLES) begin
      cycles = MAX_CYCLES;
    end
    if (!$value$plusargs("flops=%d", flops)) begin
      flops = MAX_CYCLES;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      verified[chain] = 0;
      failed[chain] = 0;
    end
    $display("scan: %0d chains, at most %0d shift cycles", CHAINS, cycles);

    // Sample scan_out and drive scan_in in the middle of each cycle
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);

      // Compare each chain's output with the bit driven one length earlier
      done = 0;
      waiting = 0;
      placed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (failed[chain] || verified[chain] >= VERIFY_CYCLES) begin
          done++;
        end else if (length[chain] < 0) begin
          if (!$isunknown(scan_out[chain])) begin
            length[chain] = cycle;
            if (cycle == 0) begin
              failed[chain] = 1;
              $display("SCAN ERROR chain %0d: scan_out is %b before any shift, so no flop drives it", chain, scan_out[chain]);
            end
          end
        end
        if (!failed[chain] && length[chain] < 0) begin
          waiting++;
        end else if (length[chain] > 0) begin
          placed += length[chain];
        end
        if (!failed[chain] && length[chain] > 0 && verified[chain] < VERIFY_CYCLES) begin
          // Each SDFH stage returns QN, so an odd length inverts
          expected = driven[cycle - length[chain]][chain] ^ (length[chain] % 2 == 1);
          if (scan_out[chain] === expected) begin
            verified[chain]++;
          end else begin
            failed[chain] = 1;
            $display("SCAN ERROR chain %0d: scan_out is %b at shift %0d, expected %b after %0d flops", chain, scan_out[chain], cycle, expected, length[chain]);
          end
        end
      end
      if (done == CHAINS) begin
        break;
      end

      // Stop waiting for a chain that would need more flops than are left
      if (waiting > 0 && done + waiting == CHAINS && cycle > flops - placed) begin
        break;
      end

      // Drive the next bit of each chain's pattern
      driven[cycle] = $urandom;
      scan_in = driven[cycle];
      if (cycle % 1000 == 0 && cycle > 0) begin
        $display("scan: %0d shift cycles", cycle);
      end
    end

    // Report
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (failed[chain]) begin
        errors++;
      end else if (length[chain] < 0) begin
        errors++;
        $display("SCAN ERROR chain %0d: scan_out stayed unknown for %0d shift cycles", chain, cycle);
      end else if (verified[chain] < VERIFY_CYCLES) begin
        errors++;
        $display("SCAN ERROR chain %0d: only %0d bits compared", chain, verified[chain]);
      end else begin
        $display("SCAN CHAIN %0d LENGTH %0d", chain, length[chain]);
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS %0d chains after %0d shift cycles", CHAINS, cycle);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end

endmodule
