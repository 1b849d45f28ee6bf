// Sequential cell models for netlist runs

`timescale 1ns/1ps

// Update the state through a nonblocking assignment. The kit's models update
// it in the same time step as the clock edge, so a flop behind a deeper
// branch of a clock tree would already see its neighbour's new value. An
// edge that may or may not have happened (a clock through X) gives X unless
// the value would not change, as in the kit.
module asap7_flop_core (
  input  wire CLK,
  input  wire next,
  output reg  state
);

  always @(posedge CLK) begin
    if (CLK === 1'b1) begin
      state <= next;
    end else if (state !== next) begin
      state <= 1'bx;
    end
  end

endmodule

// Scan flops
module asap7_scan_flop (
  output wire QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  // Capture the inverse of SI when SE is high and of D when it is low,
  // written as the kit writes it so that X resolves alike
  wire next = (~D & ~SE) | (~D & ~SI) | (SE & ~SI);

  asap7_flop_core core (.CLK(CLK), .next(next), .state(QN));

endmodule

module SDFHx1_ASAP7_75t_R (output wire QN, input wire D, input wire SE, input wire SI, input wire CLK);
  asap7_scan_flop flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx2_ASAP7_75t_R (output wire QN, input wire D, input wire SE, input wire SI, input wire CLK);
  asap7_scan_flop flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx3_ASAP7_75t_R (output wire QN, input wire D, input wire SE, input wire SI, input wire CLK);
  asap7_scan_flop flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx4_ASAP7_75t_R (output wire QN, input wire D, input wire SE, input wire SI, input wire CLK);
  asap7_scan_flop flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

// Flops without scan, as synthesis leaves them
module DFFHQNx1_ASAP7_75t_R (output wire QN, input wire D, input wire CLK);
  asap7_flop_core core (.CLK(CLK), .next(~D), .state(QN));
endmodule

module DFFHQNx2_ASAP7_75t_R (output wire QN, input wire D, input wire CLK);
  asap7_flop_core core (.CLK(CLK), .next(~D), .state(QN));
endmodule

module DFFHQNx3_ASAP7_75t_R (output wire QN, input wire D, input wire CLK);
  asap7_flop_core core (.CLK(CLK), .next(~D), .state(QN));
endmodule

// Clock gate. The enable passes while the clock is low and holds while it
// is high.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable = ENA | SE;
    end else if (CLK !== 1'b1 && enable !== (ENA | SE)) begin
      enable = 1'bx;
    end
  end

  assign GCLK = CLK & enable;

endmodule
