`timescale 1ns/1ps

// Delay cells of the road memories' port-1 clock, with their delays.
module sky130_fd_sc_hd__clkdlybuf4s50_1 (
  X,
  A
`ifdef USE_POWER_PINS
  ,
  VPWR,
  VGND,
  VPB,
  VNB
`endif
);

  parameter real DELAY = 0.75;                  // ns

  output X;
  input  A;
`ifdef USE_POWER_PINS
  input  VPWR;
  input  VGND;
  input  VPB;
  input  VNB;
`endif

  reg X;

  // Without a delay the shaped clock would stay low, since the kit's
  // functional models have none. The delay is a transport delay, so that
  // every edge of clk passes.
  always @(A) X <= #(DELAY) A;

endmodule

module sky130_fd_sc_hd__clkdlybuf4s25_1 (
  X,
  A
`ifdef USE_POWER_PINS
  ,
  VPWR,
  VGND,
  VPB,
  VNB
`endif
);

  parameter real DELAY = 0.6;                   // ns

  output X;
  input  A;
`ifdef USE_POWER_PINS
  input  VPWR;
  input  VGND;
  input  VPB;
  input  VNB;
`endif

  reg X;

  always @(A) X <= #(DELAY) A;

endmodule
