// SRAM model for four-state runs

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] memory [0:255];
  integer row;

  // Write a row. An unknown enable or address spoils what it might have
  // written, so that an X on the pins shows up in later reads.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (^addr_in === 1'bx) begin
        for (row = 0; row < 256; row = row + 1) begin
          memory[row] <= {128{1'bx}};
        end
      end else if (ce_in === 1'b1 && we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end else begin
        memory[addr_in] <= {128{1'bx}};
      end
    end
  end

  // Read a row. Data is valid only in the cycle after an access.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
