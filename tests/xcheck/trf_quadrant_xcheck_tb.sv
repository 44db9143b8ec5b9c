`timescale 1ns/1ps

module trf_quadrant_xcheck_tb;
  import trf_pkg::*;

  localparam real CLK_PERIOD = 9.259;
  localparam int RESET_CYCLES = 16;
  localparam int ASSERT_EDGES = 3;
  localparam int RELEASE_EDGES = 4;
  localparam int IDLE_CYCLES = 200;
  localparam int FRAMES = 4;
  localparam int MEMORY_HOLD = 1;               // ns the memory keeps its output after a rising edge

  // DEVICE UNDER TEST
  logic                        clk;
  logic                        rst_n;
  logic                        test_mode;
  logic                        scan_en;
  logic [PART_CHAINS-1:0]      scan_in;
  logic [PART_CHAINS-1:0]      scan_out;
  logic                        map_valid;
  logic [1:0]                  map_slot;
  logic                        map_last;
  logic [SEG_W-1:0]            map_data;
  logic [SL-1:0]               sl_mask;
  logic                        road_read;
  logic [WORD_W-1:0]           road_word;
  logic [LANES*DEF_W-1:0]      road_def;
  logic                        cand_valid;
  logic [SECTORS*CAND_W-1:0]   cand_data;

  trf_quadrant dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .map_valid  (map_valid),
    .map_slot   (map_slot),
    .map_last   (map_last),
    .map_data   (map_data),
    .sl_mask    (sl_mask),
    .road_read  (road_read),
    .road_word  (road_word),
    .road_def   (road_def),
    .cand_valid (cand_valid),
    .cand_data  (cand_data)
  );

  initial clk = 1'b0;
  always #(CLK_PERIOD / 2) clk = ~clk;

  // ROAD MEMORIES
  // Like the kit's memory model, road_def is unknown except from the falling
  // edge after a read until just after the next rising edge.
  function automatic logic [DEF_W-1:0] road_word_of(int r);
    logic [DEF_W-1:0] word;
    word = '0;
    for (int s = 0; s < SL; s++) begin
      word[6 * s +: OFFSET_W] = OFFSET_W'((5 * r + s) % 16);
      word[6 * s + OFFSET_W +: HALF_W] = HALF_W'((r + 2 * s) % 4);
    end
    word[THR_LSB +: 2] = 2'(r % 4);
    return word;
  endfunction

  logic              read_pending;
  logic [WORD_W-1:0] word_pending;

  always @(negedge clk) begin
    road_def = 'x;
    if (read_pending === 1'b1) begin
      for (int l = 0; l < LANES; l++) road_def[DEF_W * l +: DEF_W] = road_word_of(LANES * word_pending + l);
    end
    read_pending = road_read;
    word_pending = road_word;
  end

  always @(posedge clk) begin
    #(MEMORY_HOLD) road_def = 'x;
  end

  // OUTPUT MONITOR
  bit armed;
  int samples;
  int reads;
  int pulses;
  int found;
  int errors;
  bit seen_candidates;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $error("%s", message);
  endtask

  always @(negedge clk) begin
    if (armed) begin
      samples++;
      if (cand_valid === 1'b1) seen_candidates = 1'b1;
      if ($isunknown(road_read)) fail($sformatf("road_read is %b", road_read));
      if ($isunknown(road_word)) fail($sformatf("road_word is %b", road_word));
      if ($isunknown(cand_valid)) fail($sformatf("cand_valid is %b", cand_valid));
      if ($isunknown(cand_data)) fail($sformatf("cand_data is %h", cand_data));
      else if (!seen_candidates && cand_data != '0) fail($sformatf("cand_data is %h before the first pulse", cand_data));
      if (road_read === 1'b1) reads++;
      if (cand_valid === 1'b1) begin
        pulses++;
        for (int t = 0; t < SECTORS; t++) found += cand_data[CAND_W * t + CAND_W - 1];
      end
    end
  end

  // FRAMES
  // Beats come as the top hands them on: eight cycles for a frame, of which
  // this partition takes four, and map_last with the eighth.
  logic [31:0] lfsr = 32'h6a09_e667;

  function automatic logic [SEG_W-1:0] next_beat();
    logic [SEG_W-1:0] beat;
    for (int i = 0; i < SEG_W; i++) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      beat[i] = lfsr[0] & lfsr[9];
    end
    return beat;
  endfunction

  task automatic send_frame(logic [SL-1:0] mask);
    for (int k = 0; k < BEATS; k++) begin
      logic [2:0] slot;
      @(negedge clk);
      slot = 3'(k + 1);
      map_valid = slot < 3'd4;
      map_slot = slot[1:0];
      map_data = slot < 3'd4 ? next_beat() : 'x;
      map_last = k == BEATS - 1;
      sl_mask = mask;
    end
    @(negedge clk);
    map_valid = 1'b0;
    map_last = 1'b0;
    map_data = 'x;
    repeat (WORDS - BEATS - 1) @(negedge clk);
  endtask

  // SEQUENCE
  initial begin
    errors = 0;
    samples = 0;
    reads = 0;
    pulses = 0;
    found = 0;
    read_pending = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    map_valid = 1'b0;
    map_slot = '0;
    map_last = 1'b0;
    map_data = 'x;
    sl_mask = '0;

    // The design's assertions wait until the reset has reached every register.
    $assertoff(0, dut);
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    fork
      begin
        repeat (ASSERT_EDGES) @(posedge clk);
        @(negedge clk);
        armed = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    repeat (RELEASE_EDGES) @(negedge clk);
    $asserton(0, dut);
    repeat (IDLE_CYCLES) @(negedge clk);

    for (int f = 0; f < FRAMES; f++) send_frame(f == 2 ? 5'b01000 : 5'b00000);
    repeat (IDLE_CYCLES) @(negedge clk);

    // SUMMARY
    if (pulses != FRAMES) fail($sformatf("%0d candidate pulses for %0d frames", pulses, FRAMES));
    if (reads != WORDS * FRAMES) fail($sformatf("road_read high in %0d cycles for %0d frames", reads, FRAMES));
    $display("trf_quadrant_xcheck_tb: %0d samples, %0d reads, %0d pulses, %0d candidates, %0d errors",
             samples, reads, pulses, found, errors);
    if (errors == 0) $display("XCHECK PASSED: trf_quadrant");
    else $error("XCHECK FAILED: %0d errors", errors);
    $finish;
  end

endmodule
