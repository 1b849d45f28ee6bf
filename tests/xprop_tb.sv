// Four-state reset test of the top level

`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD = 1.06667;
  localparam int IDLE_CYCLES = 32;
  localparam int STREAM_CYCLES = 64;
  localparam int REPORT_LIMIT = 20;
  localparam int AXI_WAIT = 16;

  // Clocks
  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;

  // Inputs, unknown until driven
  logic         core_rst_n;
  logic         ctl_rst_n;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [3:0]   cl0_rd_ready;
  logic [127:0] cl0_wr_data;
  logic [3:0]   cl0_wr_valid;
  logic [3:0]   cl1_rd_ready;
  logic [127:0] cl1_wr_data;
  logic [3:0]   cl1_wr_valid;
  logic [3:0]   cl2_rd_ready;
  logic [127:0] cl2_wr_data;
  logic [3:0]   cl2_wr_valid;
  logic [3:0]   cl3_rd_ready;
  logic [127:0] cl3_wr_data;
  logic [3:0]   cl3_wr_valid;
  logic [63:0]  cmd_data;
  logic         cmd_valid;
  logic [255:0] mem0_in_data;
  logic         mem0_in_valid;
  logic         mem0_out_credit;
  logic [255:0] mem1_in_data;
  logic         mem1_in_valid;
  logic         mem1_out_credit;
  logic [255:0] net_in_data;
  logic         net_in_valid;
  logic         net_out_credit;
  logic [11:0]  axi_awaddr;
  logic         axi_awvalid;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_bready;
  logic [11:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_rready;

  // Outputs
  logic [8:0]   scan_out;
  logic [127:0] cl0_rd_data;
  logic [3:0]   cl0_rd_valid;
  logic [3:0]   cl0_wr_ready;
  logic [127:0] cl1_rd_data;
  logic [3:0]   cl1_rd_valid;
  logic [3:0]   cl1_wr_ready;
  logic [127:0] cl2_rd_data;
  logic [3:0]   cl2_rd_valid;
  logic [3:0]   cl2_wr_ready;
  logic [127:0] cl3_rd_data;
  logic [3:0]   cl3_rd_valid;
  logic [3:0]   cl3_wr_ready;
  logic         cmd_ready;
  logic [6:0]   cmd_busy;
  logic         mem0_in_credit;
  logic [255:0] mem0_out_data;
  logic         mem0_out_valid;
  logic         mem1_in_credit;
  logic [255:0] mem1_out_data;
  logic         mem1_out_valid;
  logic         net_in_credit;
  logic [255:0] net_out_data;
  logic         net_out_valid;
  logic         axi_awready;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;

  srf dut (.*);

  // Toggle both clocks in one process, so that ctl_clk rises in the same
  // time step as every other core_clk rising edge
  always #(CORE_PERIOD / 2) begin
    core_clk = ~core_clk;
    if (core_clk) begin
      ctl_clk = ~ctl_clk;
    end
  end

  // Check the control outputs. Data outputs may stay unknown, and so may
  // scan_out, which follows the last flop of each chain once the chains are
  // stitched, a data register without reset.
  int errors = 0;
  int checks = 0;
  logic check_core = 1'b0;
  logic check_ctl = 1'b0;

  task automatic expect_known(input string name, input logic [31:0] value, input int width = 1);
    string bits;
    checks++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        bits = $sformatf("%b", value);
        $display("XPROP ERROR %s is unknown (%0d'b%s) at %0.3f ns", name, width,
                 bits.substr(32 - width, 31), $realtime);
      end
    end
  endtask

  // Count a step of the sequence that did not happen
  int misses = 0;

  task automatic miss(input string message);
    misses++;
    $display("XPROP ERROR %s", message);
  endtask

  task automatic check_outputs();
    if (check_core) begin
      expect_known("cl0_rd_valid", cl0_rd_valid, 4);
      expect_known("cl0_wr_ready", cl0_wr_ready, 4);
      expect_known("cl1_rd_valid", cl1_rd_valid, 4);
      expect_known("cl1_wr_ready", cl1_wr_ready, 4);
      expect_known("cl2_rd_valid", cl2_rd_valid, 4);
      expect_known("cl2_wr_ready", cl2_wr_ready, 4);
      expect_known("cl3_rd_valid", cl3_rd_valid, 4);
      expect_known("cl3_wr_ready", cl3_wr_ready, 4);
      expect_known("cmd_ready", cmd_ready);
      expect_known("cmd_busy", cmd_busy, 7);
      expect_known("mem0_in_credit", mem0_in_credit);
      expect_known("mem0_out_valid", mem0_out_valid);
      expect_known("mem1_in_credit", mem1_in_credit);
      expect_known("mem1_out_valid", mem1_out_valid);
      expect_known("net_in_credit", net_in_credit);
      expect_known("net_out_valid", net_out_valid);
    end
    if (check_ctl) begin
      expect_known("axi_awready", axi_awready);
      expect_known("axi_wready", axi_wready);
      expect_known("axi_bvalid", axi_bvalid);
      expect_known("axi_arready", axi_arready);
      expect_known("axi_rvalid", axi_rvalid);
      if (axi_bvalid === 1'b1) begin
        expect_known("axi_bresp", axi_bresp, 2);
      end
      if (axi_rvalid === 1'b1) begin
        expect_known("axi_rresp", axi_rresp, 2);
      end
    end
  endtask

  // Step to the middle of the next core cycle, where the bench drives
  // inputs and checks outputs
  task automatic step();
    @(negedge core_clk);
    check_outputs();
  endtask

  // Step to the middle of a core cycle that ends with a ctl_clk rising edge
  task automatic ctl_step();
    do begin
      step();
    end while (ctl_clk !== 1'b0);
  endtask

  // Count the cluster words taken
  int words = 0;

  task automatic count_words();
    words += $countones(cl0_rd_valid & cl0_rd_ready);
    words += $countones(cl1_rd_valid & cl1_rd_ready);
    words += $countones(cl2_rd_valid & cl2_rd_ready);
    words += $countones(cl3_rd_valid & cl3_rd_ready);
  endtask

  // Run the sequence
  int wait_count;

  initial begin
    $display("xprop: power-up with every input unknown");
    repeat (2) begin
      step();
    end

    // Assert both resets, and hold every partner's valid, ready and credit low
    $display("xprop: core_rst_n low for 4 core cycles, ctl_rst_n low for 4 ctl cycles");
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    scan_en = 1'b0;
    cl0_rd_ready = '0;
    cl0_wr_valid = '0;
    cl1_rd_ready = '0;
    cl1_wr_valid = '0;
    cl2_rd_ready = '0;
    cl2_wr_valid = '0;
    cl3_rd_ready = '0;
    cl3_wr_valid = '0;
    cmd_valid = 1'b0;
    mem0_in_valid = 1'b0;
    mem0_out_credit = 1'b0;
    mem1_in_valid = 1'b0;
    mem1_out_credit = 1'b0;
    net_in_valid = 1'b0;
    net_out_credit = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    repeat (4) begin
      step();
    end

    // Release the core reset, and check the core outputs from here on
    check_core = 1'b1;
    check_outputs();
    core_rst_n = 1'b1;
    repeat (4) begin
      step();
    end

    // Release the control reset after 4 ctl_clk cycles
    check_ctl = 1'b1;
    check_outputs();
    ctl_rst_n = 1'b1;
    $display("xprop: both resets released at %0.3f ns, idle for %0d cycles", $realtime, IDLE_CYCLES);
    repeat (IDLE_CYCLES) begin
      step();
    end

    // Start a one-row cluster read on slot 0. The SRAMs hold only X, so
    // the read data stays unknown while the valids must not.
    $display("xprop: cluster read stream on slot 0 from unwritten rows");
    if (cmd_ready !== 1'b1) begin
      miss($sformatf("cmd_ready is %b after reset", cmd_ready));
    end
    cmd_data = 64'h0000_0000_0000_2000;
    cmd_valid = 1'b1;
    step();
    cmd_data = 'x;
    cmd_valid = 1'b0;
    cl0_rd_ready = '1;
    cl1_rd_ready = '1;
    cl2_rd_ready = '1;
    cl3_rd_ready = '1;
    repeat (STREAM_CYCLES) begin
      count_words();
      step();
    end
    $display("xprop: %0d cluster words taken", words);
    if (words != 32) begin
      miss($sformatf("the stream gave %0d cluster words, not 32", words));
    end

    // Read ID. Inputs change just before a ctl_clk edge, and a handshake
    // seen there completes at that edge.
    $display("xprop: AXI read of ID");
    ctl_step();
    axi_araddr = 12'h000;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    wait_count = 0;
    while (axi_arready !== 1'b1 && wait_count < AXI_WAIT) begin
      ctl_step();
      wait_count++;
    end
    if (axi_arready !== 1'b1) begin
      miss("axi_arready never rose");
    end
    ctl_step();
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    wait_count = 0;
    while (axi_rvalid !== 1'b1 && wait_count < AXI_WAIT) begin
      ctl_step();
      wait_count++;
    end
    if (axi_rvalid !== 1'b1) begin
      miss("no read response");
    end
    $display("xprop: ID reads %h, response %b", axi_rdata, axi_rresp);
    ctl_step();
    axi_rready = 1'b0;

    // Write SCRATCH
    $display("xprop: AXI write of SCRATCH");
    axi_awaddr = 12'h010;
    axi_awvalid = 1'b1;
    axi_wdata = 32'h1234_5678;
    axi_wstrb = 4'hf;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    wait_count = 0;
    while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && wait_count < AXI_WAIT) begin
      ctl_step();
      wait_count++;
    end
    if (!(axi_awready === 1'b1 && axi_wready === 1'b1)) begin
      miss("axi_awready and axi_wready never rose together");
    end
    ctl_step();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_awaddr = 'x;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    wait_count = 0;
    while (axi_bvalid !== 1'b1 && wait_count < AXI_WAIT) begin
      ctl_step();
      wait_count++;
    end
    if (axi_bvalid !== 1'b1) begin
      miss("no write response");
    end
    $display("xprop: write response %b", axi_bresp);
    repeat (16) begin
      step();
    end

    // Report
    $display("xprop: %0d output checks, %0d unknown, %0d steps missed", checks, errors, misses);
    if (errors == 0 && misses == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL %0d unknown control outputs, %0d steps missed", errors, misses);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(2000.0 * CORE_PERIOD);
    $display("XPROP FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
