// Port-0 clock of a road memory: clk divided by two, with its phase for the controller.
module trf_clock_divider (
  input  logic clk,
  input  logic rst_n,             // synchronous, shared with the memory controller
  output logic phase,             // the divided clock's level, as a register on clk
  output logic divided_clk
);

  // PHASE
  // The reset is synchronous and to 0, so it never shortens a high phase of
  // the divided clock, and a write latched on its rise always completes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // CLOCK BUFFER
  // The generated clock of the constraints sits on this output, never on the
  // register's own pin.
  sky130_fd_sc_hd__clkbuf_2 u_buffer (
    .A (phase),
    .X (divided_clk)
  );

endmodule
