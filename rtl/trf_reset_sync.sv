// Reset synchronizer whose output asserts and releases on clock edges.
module trf_reset_sync (
  input  logic clk,
  input  logic rst_n,             // asynchronous reset pin
  input  logic test_mode,
  output logic rst_sync_n
);

  // CAPTURE
  // The first pair takes the pin asynchronously, so a short pulse is not missed.
  logic capture1;
  logic capture2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture1 <= 1'b0;
      capture2 <= 1'b0;
    end else begin
      capture1 <= 1'b1;
      capture2 <= capture1;
    end
  end

  // RETIME
  // The second pair moves the assertion onto a clock edge as well, so that no
  // register or memory pin of the domain changes between edges.
  logic retime1;
  logic retime2;

  always_ff @(posedge clk) begin
    retime1 <= capture2;
    retime2 <= retime1;
  end

  // TEST BYPASS
  assign rst_sync_n = test_mode ? rst_n : retime2;

endmodule
