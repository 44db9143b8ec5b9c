// Sweep read address of one partition's road memories, with the page taken at word 0.
module trf_road_port
  import trf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     road_read,
  input  logic [WORD_W-1:0]        road_word,
  input  logic [PAGE_W-1:0]        page,
  output logic                     csb1,
  output logic [PAGE_W+WORD_W-1:0] addr1
);

  // PAGE LATCH
  // A sweep reads its word 0 with the active page and keeps that page to its
  // last word, so a page change never splits a frame.
  logic              first_word;
  logic [PAGE_W-1:0] sweep_page;

  assign first_word = road_read & (road_word == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_page <= '0;
    end else if (first_word) begin
      sweep_page <= page;
    end
  end

  assign csb1 = !road_read;
  assign addr1 = {first_word ? page : sweep_page, road_word};

endmodule
