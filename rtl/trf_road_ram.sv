// Road definition memory with its collision check.
module trf_road_ram
  import trf_pkg::*;
(
  input  logic                     clk,
  input  logic                     csb0,
  input  logic                     web0,
  input  logic [PAGE_W+WORD_W-1:0] addr0,
  input  logic [DEF_W-1:0]         din0,
  output logic [DEF_W-1:0]         dout0,
  input  logic                     csb1,
  input  logic [PAGE_W+WORD_W-1:0] addr1,
  output logic [DEF_W-1:0]         dout1
);

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (4'hF),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // COLLISION CHECK
  // A write and a read of the same word in one cycle give undefined read data.
  // Before reset the selects are unknown, and only known ones are judged.
  always_ff @(posedge clk) begin
    assert ($isunknown({csb0, web0, csb1}) || csb0 || web0 || csb1 || (addr0 != addr1))
      else $error("road memory: write and read of word %0d in the same cycle", addr1);
  end

endmodule
