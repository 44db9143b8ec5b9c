// First match of the frame in each sector, and the candidate port.
module trf_sector_match
  import trf_pkg::*;
#(
  localparam int INDEX_W = $clog2(WORDS)
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   s2_valid,
  input  logic [INDEX_W-1:0]                     s2_word,
  input  logic                                   s2_first,
  input  logic                                   s2_last,
  input  logic [LANES-1:0][SECTORS-1:0]             found,
  input  logic [LANES-1:0][SECTORS-1:0][SEED_W-1:0] seed,
  input  logic [LANES-1:0][SECTORS-1:0][SL-1:0]     hit,
  output logic                                   cand_valid,
  output logic [SECTORS*CAND_W-1:0]              cand_data
);

  // LANE CHOICE
  // Lane 0 holds the lower road number, so the lowest lane that matched wins.
  logic [SECTORS-1:0][CAND_W-1:0] pick;

  always_comb begin
    for (int t = 0; t < SECTORS; t++) begin
      pick[t] = '0;
      for (int l = LANES - 1; l >= 0; l--) begin
        if (found[l][t]) begin
          pick[t] = {1'b1, ROAD_W'(s2_word * LANES + l), seed[l][t], hit[l][t]};
        end
      end
    end
  end

  // SECTOR STATE
  // The first word of a frame starts afresh, because the previous frame's
  // state may still be in the registers at the minimum spacing.
  logic [SECTORS-1:0][CAND_W-1:0] state;

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      for (int t = 0; t < SECTORS; t++) begin
        if (s2_first || !state[t][CAND_W-1]) begin
          state[t] <= pick[t];
        end
      end
    end
  end

  // CANDIDATE PORT
  logic done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      cand_valid <= 1'b0;
      cand_data <= '0;
    end else begin
      done <= s2_valid && s2_last;
      cand_valid <= done;
      if (done) begin
        cand_data <= state;
      end
    end
  end

endmodule
