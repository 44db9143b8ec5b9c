// Sweep sequencer and the frame tag that travels beside every definition word.
module trf_sweep
  import trf_pkg::*;
#(
  localparam int INDEX_W = $clog2(WORDS)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,               // map_last taken at the pins
  input  logic               load_half,
  input  logic [SL-1:0]      sl_mask,

  output logic               road_read,
  output logic [WORD_W-1:0]  road_word,

  output logic               mem_valid,
  output logic               relay_valid,
  output logic               cap_valid,
  output logic               cap_half,
  output logic               s1_valid,
  output logic [SL-1:0]      s1_mask,
  output logic               s2_valid,
  output logic [INDEX_W-1:0] s2_word,
  output logic               s2_first,
  output logic               s2_last
);

  // ADDRESS STAGE
  // The memory pins take a synchronous reset, so a reset cannot move them
  // between clock edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      road_read <= 1'b0;
      road_word <= '0;
    end else if (start) begin
      road_read <= 1'b1;
      road_word <= '0;
    end else if (road_read) begin
      road_read <= road_word != WORD_W'(WORDS - 1);
      road_word <= road_word + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && start) begin
      assert (!road_read || road_word == WORD_W'(WORDS - 1))
        else $error("map_last arrived %0d words into a sweep", road_word);
    end
  end

  logic          sweep_half;          // half and mask of the frame being read
  logic [SL-1:0] sweep_mask;

  always_ff @(posedge clk) begin
    if (start) begin
      sweep_half <= load_half;
      sweep_mask <= sl_mask;
    end
  end

  // VALID BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_valid <= 1'b0;
      relay_valid <= 1'b0;
      cap_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      mem_valid <= road_read;
      relay_valid <= mem_valid;
      cap_valid <= relay_valid;
      s1_valid <= cap_valid;
      s2_valid <= s1_valid;
    end
  end

  // TAG FIELDS
  // The relay stage is the cycle in which the word crosses from its capture
  // register beside the memory to the partition.
  logic               mem_half;
  logic [SL-1:0]      mem_mask;
  logic [INDEX_W-1:0] mem_word;
  logic               mem_first;
  logic               mem_last;
  logic               relay_half;
  logic [SL-1:0]      relay_mask;
  logic [INDEX_W-1:0] relay_word;
  logic               relay_first;
  logic               relay_last;
  logic [SL-1:0]      cap_mask;
  logic [INDEX_W-1:0] cap_word;
  logic               cap_first;
  logic               cap_last;
  logic [INDEX_W-1:0] s1_word;
  logic               s1_first;
  logic               s1_last;

  always_ff @(posedge clk) begin
    mem_half <= sweep_half;
    mem_mask <= sweep_mask;
    mem_word <= INDEX_W'(road_word);
    mem_first <= road_word == '0;
    mem_last <= road_word == WORD_W'(WORDS - 1);

    relay_half <= mem_half;
    relay_mask <= mem_mask;
    relay_word <= mem_word;
    relay_first <= mem_first;
    relay_last <= mem_last;

    cap_half <= relay_half;
    cap_mask <= relay_mask;
    cap_word <= relay_word;
    cap_first <= relay_first;
    cap_last <= relay_last;

    s1_mask <= cap_mask;
    s1_word <= cap_word;
    s1_first <= cap_first;
    s1_last <= cap_last;

    s2_word <= s1_word;
    s2_first <= s1_first;
    s2_last <= s1_last;
  end

endmodule
