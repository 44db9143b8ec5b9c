// Road lane: window, shift, majority and first match per sector for one road a cycle.
module trf_road_lane
  import trf_pkg::*;
#(
  localparam int MAX_OFFSET = 2 ** (OFFSET_W - 1),
  localparam int MAX_HALF = 2 ** HALF_W - 1,
  localparam int SHIFT_BINS = SEEDS + 2 * MAX_OFFSET - 1,
  localparam int FIELD_W = OFFSET_W + HALF_W
) (
  input  logic                                      clk,
  input  logic                                      scan_en,
  input  logic                                      enable,     // a stage holds a valid word
  input  logic [DEF_W-1:0]                          road_def,
  input  logic [MAX_HALF:0][SL-1:0][SHIFT_BINS-1:0] window,
  input  logic [SL-1:0]                             s1_mask,
  output logic [SECTORS-1:0]                        found,
  output logic [SECTORS-1:0][SEED_W-1:0]            seed,
  output logic [SECTORS-1:0][SL-1:0]                hit
);

  // CLOCK GATE
  logic gated_clk;

  trf_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // CAPTURE
  logic [DEF_W-1:0] definition;

  always_ff @(posedge gated_clk) begin
    definition <= road_def;
  end

  // STAGE 1: WINDOW AND SHIFT
  // The offset is biased by MAX_OFFSET, so seed k reads window bin k + offset + 8.
  logic [SL-1:0][SHIFT_BINS-1:0] chosen;
  logic [SL-1:0][SEEDS-1:0]      shifted_next;

  always_comb begin
    for (int s = 0; s < SL; s++) begin
      logic [HALF_W-1:0]   half_width;
      logic [OFFSET_W-1:0] biased_offset;
      half_width = definition[FIELD_W * s + OFFSET_W +: HALF_W];
      biased_offset = definition[FIELD_W * s +: OFFSET_W] ^ OFFSET_W'(MAX_OFFSET);
      chosen[s] = window[half_width][s];
      shifted_next[s] = SEEDS'(chosen[s] >> biased_offset);
    end
  end

  logic [SL-1:0][SEEDS-1:0] shifted;
  logic [1:0]               threshold;

  always_ff @(posedge gated_clk) begin
    shifted <= shifted_next;
    threshold <= definition[THR_LSB +: 2];
  end

  // STAGE 2: MAJORITY
  // The five hits are split into a pair and a triple, so that each threshold
  // is a shallow sum of products rather than an adder.
  logic [SEEDS-1:0][SL-1:0] seed_hit;
  logic [SEEDS-1:0]         match;

  always_comb begin
    for (int k = 0; k < SEEDS; k++) begin
      logic [SL-1:0] h;
      logic pair_one;
      logic pair_two;
      logic triple_one;
      logic triple_two;
      logic triple_three;
      logic three;
      logic four;
      logic five;
      for (int s = 0; s < SL; s++) begin
        seed_hit[k][s] = shifted[s][k] | s1_mask[s];
      end
      h = seed_hit[k];
      pair_one = h[0] | h[1];
      pair_two = h[0] & h[1];
      triple_one = h[2] | h[3] | h[4];
      triple_two = h[2] & h[3] | h[2] & h[4] | h[3] & h[4];
      triple_three = h[2] & h[3] & h[4];
      three = pair_two & triple_one | pair_one & triple_two | triple_three;
      four = pair_two & triple_two | pair_one & triple_three;
      five = pair_two & triple_three;
      case (threshold)
        2'd0:    match[k] = three;
        2'd1:    match[k] = four;
        2'd2:    match[k] = five;
        default: match[k] = 1'b0;
      endcase
    end
  end

  // STAGE 2: FIRST MATCH PER SECTOR
  logic [SECTORS-1:0]              found_next;
  logic [SECTORS-1:0][SEED_W-1:0]  seed_next;
  logic [SECTORS-1:0][SL-1:0]      hit_next;

  // The lowest matching seed is found by a tree of pairwise choices, which
  // keeps the hit mask selection three levels deep.
  always_comb begin
    for (int t = 0; t < SECTORS; t++) begin
      logic [SECTOR_SEEDS-1:0]             level_found;
      logic [SECTOR_SEEDS-1:0][SEED_W-1:0] level_seed;
      logic [SECTOR_SEEDS-1:0][SL-1:0]     level_hit;
      for (int j = 0; j < SECTOR_SEEDS; j++) begin
        level_found[j] = match[SECTOR_SEEDS * t + j];
        level_seed[j] = '0;
        level_hit[j] = seed_hit[SECTOR_SEEDS * t + j];
      end
      for (int step = 0; step < SEED_W; step++) begin
        for (int j = 0; j < SECTOR_SEEDS >> (step + 1); j++) begin
          logic lower;
          lower = level_found[2 * j];
          level_seed[j] = lower ? level_seed[2 * j] : level_seed[2 * j + 1] | SEED_W'(1 << step);
          level_hit[j] = lower ? level_hit[2 * j] : level_hit[2 * j + 1];
          level_found[j] = lower | level_found[2 * j + 1];
        end
      end
      found_next[t] = level_found[0];
      seed_next[t] = level_seed[0];
      hit_next[t] = level_hit[0];
    end
  end

  always_ff @(posedge gated_clk) begin
    found <= found_next;
    seed <= seed_next;
    hit <= hit_next;
  end

endmodule
