// Merge of the 32 sector candidates into the eight tracks of a frame.
module trf_merge
  import trf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [QUADS-1:0]                    cand_valid,
  input  logic [QUADS*SECTORS*CAND_W-1:0]     cand_data,
  input  logic [CANDS-1:0]                    sector_mask,
  output logic                                trk_valid,
  output logic [TRK_W-1:0]                    trk_data
);

  // CLOCK GATE
  logic       merge_clk;
  logic       gate_enable;
  logic [5:0] stage_q;          // one bit per cycle after the capture

  assign gate_enable = (|cand_valid) | (|stage_q) | trk_valid;

  trf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  // CAPTURE
  // The found bit is stored with the sector mask already applied, so the mask of the capture cycle holds.
  logic [CANDS-1:0]              found_q;
  logic [CANDS-1:0][ROAD_W-1:0]  road_q;
  logic [CANDS-1:0][SEED_W-1:0]  seed_q;
  logic [CANDS-1:0][SL-1:0]      hit_q;

  always_ff @(posedge merge_clk) begin
    for (int g = 0; g < CANDS; g++) begin
      if (cand_valid[g / SECTORS]) begin
        found_q[g] <= cand_data[CAND_W * g + CAND_W - 1] & ~sector_mask[g];
        road_q[g] <= cand_data[CAND_W * g + SEED_W + SL +: ROAD_W];
        seed_q[g] <= cand_data[CAND_W * g + SL +: SEED_W];
        hit_q[g] <= cand_data[CAND_W * g +: SL];
      end
    end
  end

  // DUPLICATE REMOVAL
  logic [CANDS-1:0] duplicate;
  logic [CANDS-1:0] keep_q;

  always_comb begin
    for (int g = 0; g < CANDS; g++) begin
      int previous;
      previous = (g + CANDS - 1) % CANDS;
      duplicate[g] = found_q[previous]
                   & (road_q[g] == road_q[previous])
                   & (seed_q[g][2:1] == 2'b00)
                   & (seed_q[previous][2:1] == 2'b11);
    end
  end

  always_ff @(posedge merge_clk) begin
    keep_q <= found_q & ~duplicate;
  end

  // RANKING
  logic [CANDS-1:0][2:0] slot;
  logic [CANDS-1:0]      listed;

  trf_merge_rank u_rank (
    .clk    (merge_clk),
    .road   (road_q),
    .keep   (keep_q),
    .slot   (slot),
    .listed (listed)
  );

  // SELECTION
  // The keep, count and rank registers load on every edge of the merge clock and need no enable, because
  // the captured candidates hold still until the next capture. For the same reason all three beats are
  // taken from the selection directly.
  logic [TAG_W-1:0]                tag_q;
  logic [TRACKS-1:0][CANDS-1:0]    chosen;      // chosen[k][g]: candidate g becomes track k
  logic [TRACKS-1:0][TRACK_W-1:0]  tracks;

  always_comb begin
    tracks = '0;
    for (int k = 0; k < TRACKS; k++) begin
      for (int g = 0; g < CANDS; g++) begin
        logic [4:0] sector;
        sector = 5'(g);
        chosen[k][g] = listed[g] & (slot[g] == 3'(k));
        tracks[k] = tracks[k] | ({TRACK_W{chosen[k][g]}} & {1'b1, sector, seed_q[g], road_q[g], hit_q[g], tag_q});
      end
    end
  end

  // SERIALIZER
  logic [TRK_BEATS*TRK_W-1:0] track_bits;

  assign track_bits = tracks;

  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= '0;
      tag_q <= '0;
      trk_valid <= 1'b0;
      trk_data <= '0;
    end else begin
      stage_q <= {stage_q[4:0], |cand_valid};
      trk_valid <= |stage_q[5:3];
      if (stage_q[3]) begin
        trk_data <= track_bits[0 +: TRK_W];
      end else if (stage_q[4]) begin
        trk_data <= track_bits[TRK_W +: TRK_W];
      end else if (stage_q[5]) begin
        trk_data <= track_bits[2 * TRK_W +: TRK_W];
      end else begin
        trk_data <= '0;
      end
      if (stage_q[5]) begin
        tag_q <= tag_q + 1'b1;
      end

      // internal rules, judged once the partitions' outputs are known
      assert ($isunknown(cand_valid) || cand_valid == '0 || cand_valid == '1)
        else $error("trf_merge: quadrants deliver candidates in different cycles");
      assert ($isunknown(cand_valid) || cand_valid == '0 || (stage_q == '0 && !trk_valid))
        else $error("trf_merge: candidates arrive while a merge is in progress");
      if (stage_q[3]) begin
        for (int k = 0; k < TRACKS; k++) begin
          assert ($onehot0(chosen[k]))
            else $error("trf_merge: track %0d selected more than once", k);
        end
      end
    end
  end

endmodule
