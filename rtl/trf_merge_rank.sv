// Rank of every kept candidate by road and phi, in two register stages.
module trf_merge_rank
  import trf_pkg::*;
(
  input  logic                          clk,
  input  logic [CANDS-1:0][ROAD_W-1:0]  road,
  input  logic [CANDS-1:0]              keep,
  output logic [CANDS-1:0][2:0]         slot,   // rank modulo 8
  output logic [CANDS-1:0]              listed  // kept and rank below 8
);

  localparam int OTHERS = CANDS - 1;
  localparam int GROUP = 7;
  localparam int GROUPS = 4;                    // with three more, the 31 others

  function automatic logic [1:0] full_add(input logic a, input logic b, input logic c);
    full_add = {(a & b) | (c & (a ^ b)), a ^ b ^ c};
  endfunction

  function automatic logic [2:0] count7(input logic [GROUP-1:0] x);
    logic [1:0] low;
    logic [1:0] high;
    logic [1:0] middle;
    logic [1:0] top;
    low = full_add(x[0], x[1], x[2]);
    high = full_add(x[3], x[4], x[5]);
    middle = full_add(low[0], high[0], x[6]);
    top = full_add(low[1], high[1], middle[1]);
    count7 = {top, middle[0]};
  endfunction

  // PAIR COMPARISON
  // Sector order breaks ties, so for j < i key j is below key i exactly when road j is not above road i.
  logic [CANDS-1:0][CANDS-1:0] ahead;   // ahead[i][j]: kept j is ranked before i

  always_comb begin
    ahead = '0;
    for (int i = 1; i < CANDS; i++) begin
      for (int j = 0; j < i; j++) begin
        logic not_above;
        not_above = road[j] <= road[i];
        ahead[i][j] = keep[j] & not_above;
        ahead[j][i] = keep[i] & ~not_above;
      end
    end
  end

  // PARTIAL COUNTS
  logic [CANDS-1:0][OTHERS-1:0]         others;
  logic [CANDS-1:0][GROUPS-1:0][2:0]    group_count;
  logic [CANDS-1:0][1:0]                rest_count;
  logic [CANDS-1:0][GROUPS-1:0][2:0]    group_count_q;
  logic [CANDS-1:0][1:0]                rest_count_q;

  always_comb begin
    for (int i = 0; i < CANDS; i++) begin
      for (int j = 0; j < OTHERS; j++) begin
        others[i][j] = (j < i) ? ahead[i][j] : ahead[i][j + 1];
      end
      for (int g = 0; g < GROUPS; g++) begin
        group_count[i][g] = count7(others[i][GROUP * g +: GROUP]);
      end
      rest_count[i] = full_add(others[i][OTHERS - 3], others[i][OTHERS - 2], others[i][OTHERS - 1]);
    end
  end

  always_ff @(posedge clk) begin
    group_count_q <= group_count;
    rest_count_q <= rest_count;
  end

  // RANK SUM
  // Only bits 2:0 of the rank are formed. Any carry into weight 8 means a rank of 8 or more, which
  // leaves the candidate out of the tracks.
  logic [CANDS-1:0][2:0]  rank_low;
  logic [CANDS-1:0]       rank_over;
  logic [CANDS-1:0][2:0]  slot_q;
  logic [CANDS-1:0]       listed_q;

  always_comb begin
    for (int i = 0; i < CANDS; i++) begin
      logic [2:0] a;
      logic [2:0] b;
      logic [2:0] c;
      logic [2:0] d;
      logic [1:0] e;
      logic [1:0] one_a;
      logic [1:0] two_a;
      logic [1:0] four_a;
      logic [1:0] one_b;
      logic [1:0] two_b;
      logic [1:0] four_b;
      logic [1:0] two_c;
      logic [1:0] four_c;
      a = group_count_q[i][0];
      b = group_count_q[i][1];
      c = group_count_q[i][2];
      d = group_count_q[i][3];
      e = rest_count_q[i];

      one_a = full_add(a[0], b[0], c[0]);
      two_a = full_add(a[1], b[1], c[1]);
      four_a = full_add(a[2], b[2], c[2]);

      one_b = full_add(one_a[0], d[0], e[0]);
      two_b = full_add(two_a[0], d[1], e[1]);
      four_b = full_add(four_a[0], d[2], two_a[1]);

      two_c = full_add(two_b[0], one_a[1], one_b[1]);
      four_c = full_add(four_b[0], two_b[1], two_c[1]);

      rank_low[i] = {four_c[0], two_c[0], one_b[0]};
      rank_over[i] = four_a[1] | four_b[1] | four_c[1];
    end
  end

  always_ff @(posedge clk) begin
    slot_q <= rank_low;
    listed_q <= keep & ~rank_over;
  end

  assign slot = slot_q;
  assign listed = listed_q;

endmodule
