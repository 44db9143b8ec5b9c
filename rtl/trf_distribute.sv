// Branch registers that hand each beat to its two quadrants.
module trf_distribute
  import trf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     beat_valid,
  input  logic [$clog2(BEATS)-1:0] beat_index,
  input  logic                     beat_last,
  input  logic [SEG_W-1:0]         beat_data,
  output logic [QUADS-1:0]         map_valid,
  output logic [2*QUADS-1:0]       map_slot,    // quadrant q on bits 2q+1:2q
  output logic                     map_last,
  output logic [SEG_W-1:0]         map_data_a,  // quadrants 0 and 1
  output logic [SEG_W-1:0]         map_data_b   // quadrants 2 and 3
);

  localparam int INDEX_W = $clog2(BEATS);

  // SLOT DECODE
  // Beat k is slot (k - 2q + 1) mod 8 of quadrant q when that is 0 to 3.
  logic [QUADS-1:0][INDEX_W-1:0] slot;
  logic [QUADS-1:0]              owned;

  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      slot[q] = beat_index - INDEX_W'(2 * q) + INDEX_W'(1);
      owned[q] = (slot[q] < INDEX_W'(4));
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_valid <= '0;
      map_slot <= '0;
      map_last <= 1'b0;
    end else begin
      for (int q = 0; q < QUADS; q++) begin
        map_valid[q] <= beat_valid & owned[q];
        map_slot[2*q +: 2] <= slot[q][1:0];
      end
      map_last <= beat_last;
    end
  end

  // PAIR DATA
  // Each pair register loads only the beats of its own two quadrants, so the
  // two stay distinct registers with their own placement.
  always_ff @(posedge clk) begin
    if (beat_valid & (owned[0] | owned[1])) begin
      map_data_a <= beat_data;
    end
    if (beat_valid & (owned[2] | owned[3])) begin
      map_data_b <= beat_data;
    end
  end

endmodule
