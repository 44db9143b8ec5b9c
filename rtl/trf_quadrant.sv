// Road finder partition for one phi quadrant.
module trf_quadrant
  import trf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [PART_CHAINS-1:0]  scan_in,
  output logic [PART_CHAINS-1:0]  scan_out,

  input  logic                    map_valid,
  input  logic [1:0]              map_slot,
  input  logic                    map_last,
  input  logic [SEG_W-1:0]        map_data,
  input  logic [SL-1:0]           sl_mask,

  output logic                    road_read,
  output logic [WORD_W-1:0]       road_word,
  input  logic [LANES*DEF_W-1:0]  road_def,

  output logic                    cand_valid,
  output logic [SECTORS*CAND_W-1:0] cand_data
);

  localparam int MAX_OFFSET = 2 ** (OFFSET_W - 1);
  localparam int MAX_HALF = 2 ** HALF_W - 1;
  localparam int SHIFT_BINS = SEEDS + 2 * MAX_OFFSET - 1;
  localparam int INDEX_W = $clog2(WORDS);

  // SCAN
  // Chains are stitched after the floorplan.
  assign scan_out = '0;

  // INPUT REGISTERS
  logic               map_valid_q;
  logic               map_last_q;
  logic [1:0]         map_slot_q;
  logic [SEG_W-1:0]   map_data_q;
  logic [SL-1:0]      sl_mask_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_valid_q <= 1'b0;
      map_last_q <= 1'b0;
    end else begin
      map_valid_q <= map_valid;
      map_last_q <= map_last;
    end
  end

  always_ff @(posedge clk) begin
    map_slot_q <= map_slot;
    map_data_q <= map_data;
    sl_mask_q <= sl_mask;
  end

  // SLICE BUFFER
  logic                                      load_half;
  logic                                      cap_half;
  logic [MAX_HALF:0][SL-1:0][SHIFT_BINS-1:0] window;

  trf_slice_buffer u_slice_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .map_valid (map_valid_q),
    .map_slot  (map_slot_q),
    .map_last  (map_last_q),
    .map_data  (map_data_q),
    .read_half (cap_half),
    .load_half (load_half),
    .window    (window)
  );

  // SWEEP
  logic               mem_valid;
  logic               relay_valid;
  logic               cap_valid;
  logic               s1_valid;
  logic [SL-1:0]      s1_mask;
  logic               s2_valid;
  logic [INDEX_W-1:0] s2_word;
  logic               s2_first;
  logic               s2_last;

  trf_sweep u_sweep (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (map_last_q),
    .load_half   (load_half),
    .sl_mask     (sl_mask_q),
    .road_read   (road_read),
    .road_word   (road_word),
    .mem_valid   (mem_valid),
    .relay_valid (relay_valid),
    .cap_valid   (cap_valid),
    .cap_half    (cap_half),
    .s1_valid    (s1_valid),
    .s1_mask     (s1_mask),
    .s2_valid    (s2_valid),
    .s2_word     (s2_word),
    .s2_first    (s2_first),
    .s2_last     (s2_last)
  );

  // ROAD LANES
  logic                                       lane_enable;
  logic [LANES-1:0][SECTORS-1:0]              found;
  logic [LANES-1:0][SECTORS-1:0][SEED_W-1:0]  seed;
  logic [LANES-1:0][SECTORS-1:0][SL-1:0]      hit;

  assign lane_enable = mem_valid || relay_valid || cap_valid || s1_valid;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    trf_road_lane u_lane (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (lane_enable),
      .road_def (road_def[DEF_W * l +: DEF_W]),
      .window   (window),
      .s1_mask  (s1_mask),
      .found    (found[l]),
      .seed     (seed[l]),
      .hit      (hit[l])
    );
  end

  // SECTOR MATCH
  trf_sector_match u_sector_match (
    .clk        (clk),
    .rst_n      (rst_n),
    .s2_valid   (s2_valid),
    .s2_word    (s2_word),
    .s2_first   (s2_first),
    .s2_last    (s2_last),
    .found      (found),
    .seed       (seed),
    .hit        (hit),
    .cand_valid (cand_valid),
    .cand_data  (cand_data)
  );

endmodule
