// Shared sizes and field layouts of the road finder.
package trf_pkg;

  // SIZING
  localparam int LANES = 3;                     // road lanes per partition
  localparam int ROADS = 48;
  localparam int WORDS = ROADS / LANES;         // definition words per lane and frame
  localparam int WORD_W = 6;                    // road_word width
  localparam int PAGE_W = 2;

  // SEGMENT MAP
  localparam int SL = 5;                        // axial superlayers
  localparam int BINS = 256;                    // phi bins per superlayer
  localparam int BEATS = 8;
  localparam int BEAT_BINS = BINS / BEATS;      // 32
  localparam int SEG_W = SL * BEAT_BINS;        // 160

  // QUADRANT SLICE
  localparam int QUADS = 4;
  localparam int SEEDS = BINS / QUADS;          // 64 seeds per partition
  localparam int OVERLAP = 16;
  localparam int SLICE_BINS = SEEDS + 2 * OVERLAP;  // 96
  localparam int SLICE_W = SL * SLICE_BINS;     // 480
  localparam int SECTORS = 8;
  localparam int SECTOR_SEEDS = SEEDS / SECTORS;    // 8

  // ROAD DEFINITION WORD
  localparam int DEF_W = 32;
  localparam int OFFSET_W = 4;                  // two's complement, -8 to +7
  localparam int HALF_W = 2;                    // window half-width, 0 to 3
  localparam int THR_LSB = 30;                  // 0: 3 of 5, 1: 4 of 5, 2: 5 of 5, 3: off

  // CANDIDATE: {found, road, seed, hit mask}
  localparam int ROAD_W = 6;
  localparam int SEED_W = 3;
  localparam int CAND_W = 1 + ROAD_W + SEED_W + SL;  // 15

  // TRACK: {valid, phi, road, hit mask, frame tag}
  localparam int PHI_W = 8;
  localparam int TAG_W = 4;
  localparam int TRACK_W = 1 + PHI_W + ROAD_W + SL + TAG_W;  // 24
  localparam int TRACKS = 8;
  localparam int TRK_W = 64;
  localparam int TRK_BEATS = TRACKS * TRACK_W / TRK_W;      // 3
  localparam int CANDS = QUADS * SECTORS;                   // 32

  // REGISTER PORT AND SCAN
  localparam int CFG_ADDR_W = 16;
  localparam int CFG_DATA_W = 32;
  localparam int MEMS = QUADS * LANES;
  localparam int TOP_CHAINS = 4;
  localparam int PART_CHAINS = 2;
  localparam int CHAINS = TOP_CHAINS + QUADS * PART_CHAINS;  // 12

endpackage
