// Road definition memory with its port clocks, road word capture and collision check.
module trf_road_ram
  import trf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  output logic                     phase,
  input  logic                     csb0,
  input  logic                     web0,
  input  logic [PAGE_W+WORD_W-1:0] addr0,
  input  logic [DEF_W-1:0]         din0,
  output logic [DEF_W-1:0]         dout0,
  input  logic                     csb1,
  input  logic [PAGE_W+WORD_W-1:0] addr1,
  output logic [DEF_W-1:0]         road_def
);

  // PORT CLOCKS
  logic shaped_clk;
  logic divided_clk;

  trf_clock_shaper u_shaper (
    .clk        (clk),
    .shaped_clk (shaped_clk)
  );

  trf_clock_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .phase       (phase),
    .divided_clk (divided_clk)
  );

  // MEMORY
  logic [DEF_W-1:0] dout1;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (divided_clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (4'hF),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (shaped_clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // ROAD WORD CAPTURE
  // The word is valid from about 3 ns after the shaped clock falls until
  // shortly after its next rise, so it is taken here at the next edge of clk
  // and crosses to the partition in the following cycle.
  logic [DEF_W-1:0] road_word_q;

  always_ff @(posedge clk) begin
    road_word_q <= dout1;
  end

  assign road_def = road_word_q;

  // COLLISION CHECK
  // A write latched at a rise of the divided clock is performed over that
  // cycle and the next, so a port-1 read of its word latched at that edge or
  // at the next one gives undefined data. Only known selects are judged,
  // since they are unknown before reset.
  logic write_now;

  assign write_now = !phase && !csb0 && !web0;

  always_ff @(posedge clk) begin
    assert ($isunknown({write_now, csb1}) || !write_now || csb1 || (addr0 != addr1))
      else $error("road memory: write and read of word %0d latched on one edge", addr1);
    assert ($isunknown({$past(write_now), csb1}) || !$past(write_now) || csb1 || ($past(addr0) != addr1))
      else $error("road memory: read of word %0d latched while a write to it is performed", addr1);
  end

endmodule
