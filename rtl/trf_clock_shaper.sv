// Port-1 clock of a road memory, high for the delay of a cell chain after each rise of clk.
module trf_clock_shaper (
  input  logic clk,
  output logic shaped_clk
);

  // DELAY CHAIN
  // Kit cells by name, kept through synthesis and layout. The chain sets the
  // high phase, about 2.9 ns at ss, and tracks the memory across corners.
  logic [3:0] delayed;

  sky130_fd_sc_hd__clkdlybuf4s50_1 u_delay0 (
    .A (clk),
    .X (delayed[0])
  );

  sky130_fd_sc_hd__clkdlybuf4s50_1 u_delay1 (
    .A (delayed[0]),
    .X (delayed[1])
  );

  sky130_fd_sc_hd__clkdlybuf4s50_1 u_delay2 (
    .A (delayed[1]),
    .X (delayed[2])
  );

  sky130_fd_sc_hd__clkdlybuf4s25_1 u_delay3 (
    .A (delayed[2]),
    .X (delayed[3])
  );

  // GATE
  // The clock rises with clk and falls once the delayed copy has risen.
  sky130_fd_sc_hd__and2b_1 u_gate (
    .A_N (delayed[3]),
    .B   (clk),
    .X   (shaped_clk)
  );

endmodule
