// Double-buffered map slice of one partition, with the widened read view.
module trf_slice_buffer
  import trf_pkg::*;
#(
  localparam int MAX_OFFSET = 2 ** (OFFSET_W - 1),
  localparam int MAX_HALF = 2 ** HALF_W - 1,
  localparam int SHIFT_BINS = SEEDS + 2 * MAX_OFFSET - 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                map_valid,
  input  logic [1:0]          map_slot,
  input  logic                map_last,
  input  logic [SEG_W-1:0]    map_data,
  input  logic                read_half,
  output logic                load_half,
  output logic [MAX_HALF:0][SL-1:0][SHIFT_BINS-1:0] window   // [w][s][i]: bins 8+i-w to 8+i+w
);

  // Only slice bins that an offset and window can reach are stored.
  localparam int KEEP_LO = OVERLAP - MAX_OFFSET - MAX_HALF;
  localparam int KEEP_HI = OVERLAP + SEEDS - 1 + MAX_OFFSET - 1 + MAX_HALF;
  localparam int KEEP_BINS = KEEP_HI - KEEP_LO + 1;
  localparam int WINDOW_LO = OVERLAP - MAX_OFFSET;
  localparam int SLOTS = 4;

  // LOADING HALF
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_half <= 1'b0;
    end else if (map_last) begin
      load_half <= !load_half;
    end
  end

  // STORE
  logic [1:0][SL-1:0][KEEP_BINS-1:0] slice;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      localparam int FIRST = BEAT_BINS * slot - OVERLAP;       // slice bin of beat bin 0
      localparam int LO = FIRST > KEEP_LO ? FIRST : KEEP_LO;
      localparam int HI = FIRST + BEAT_BINS - 1 < KEEP_HI ? FIRST + BEAT_BINS - 1 : KEEP_HI;
      localparam int COUNT = HI - LO + 1;

      logic                      write;
      logic                      gated_clk;
      logic [SL-1:0][COUNT-1:0]  stored;

      assign write = map_valid && map_slot == 2'(slot) && load_half == 1'(h);

      trf_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        for (int s = 0; s < SL; s++) begin
          stored[s] <= map_data[BEAT_BINS * s + LO - FIRST +: COUNT];
        end
      end

      for (genvar s = 0; s < SL; s++) begin : g_sl
        assign slice[h][s][LO - KEEP_LO +: COUNT] = stored[s];
      end
    end
  end

  // READ HALF
  logic [SL-1:0][KEEP_BINS-1:0] current;

  assign current = read_half ? slice[1] : slice[0];

  // WIDENING
  // Every width is built from the three-bin OR in one more level, which keeps
  // the read path two gates deep.
  logic [MAX_HALF:0][SL-1:0][KEEP_BINS-1:0] grown;

  for (genvar s = 0; s < SL; s++) begin : g_grow
    logic [KEEP_BINS-1:0] one;

    assign one = current[s] | (current[s] << 1) | (current[s] >> 1);

    assign grown[0][s] = current[s];
    assign grown[1][s] = one;
    assign grown[2][s] = (one << 1) | (one >> 1);
    assign grown[3][s] = (one << 2) | current[s] | (one >> 2);
  end

  always_comb begin
    for (int w = 0; w <= MAX_HALF; w++) begin
      for (int s = 0; s < SL; s++) begin
        window[w][s] = grown[w][s][WINDOW_LO - KEEP_LO +: SHIFT_BINS];
      end
    end
  end

endmodule
