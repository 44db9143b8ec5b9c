`timescale 1ns/1ps

module trf_xcheck_tb;
  import trf_pkg::*;

  localparam real CLK_PERIOD = 9.259;
  localparam real CFG_PERIOD = 25.0;
  localparam int CLK_RESET_CYCLES = 16;         // minimum lengths of the resets
  localparam int CFG_RESET_CYCLES = 8;
  localparam int ASSERT_EDGES = 3;              // outputs settle this many edges after a reset pin falls
  localparam int RELEASE_EDGES = 4;
  localparam int ACK_WATCHDOG = 400;            // cfg_clk cycles
  localparam int IDLE_CYCLES = 300;
  localparam int MIN_CLK_SAMPLES = 1000;
  localparam int MIN_CFG_SAMPLES = 500;

  localparam logic [15:0] LANE_BASE = 16'h1000;
  localparam logic [15:0] PAGE_ADDR = 16'h2000;
  localparam logic [15:0] SL_MASK_ADDR = 16'h2001;
  localparam logic [15:0] SECTOR_MASK_ADDR = 16'h2002;
  localparam logic [15:0] FRAMES_ADDR = 16'h2003;
  localparam logic [15:0] DROPPED_ADDR = 16'h2004;

  // DEVICE UNDER TEST
  logic clk;
  logic rst_n;
  logic cfg_clk;
  logic cfg_rst_n;
  logic seg_valid;
  logic [SEG_W-1:0] seg_data;
  logic trk_valid;
  logic [TRK_W-1:0] trk_data;
  logic cfg_req;
  logic cfg_we;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [CFG_DATA_W-1:0] cfg_wdata;
  logic cfg_ack;
  logic [CFG_DATA_W-1:0] cfg_rdata;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  kedougou_trf dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .seg_valid (seg_valid),
    .seg_data  (seg_data),
    .trk_valid (trk_valid),
    .trk_data  (trk_data),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS
  initial clk = 1'b0;
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial cfg_clk = 1'b0;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  // OUTPUT MONITORS
  // Each domain's outputs are sampled between its edges, from ASSERT_EDGES
  // edges after its reset pin first falls.
  bit     clk_armed;
  bit     cfg_armed;
  int     clk_samples;
  int     cfg_samples;
  int     track_beats;
  int     tracks_found;
  int     errors;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $error("%s", message);
  endtask

  always @(negedge clk) begin
    if (clk_armed) begin
      clk_samples++;
      if ($isunknown(trk_valid))
        fail($sformatf("trk_valid is %b", trk_valid));
      else if ($isunknown(trk_data))
        fail($sformatf("trk_data is %h (trk_valid %b)", trk_data, trk_valid));
      else if (!trk_valid && trk_data != '0)
        fail($sformatf("trk_data is %h while trk_valid is low", trk_data));
      if (trk_valid === 1'b1) begin
        for (int i = 0; i < TRK_W; i++)
          if ((TRK_W * (track_beats % TRK_BEATS) + i) % TRACK_W == TRACK_W - 1) tracks_found += trk_data[i];
        track_beats++;
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_armed) begin
      cfg_samples++;
      if ($isunknown(cfg_ack))
        fail($sformatf("cfg_ack is %b", cfg_ack));
      else if ($isunknown(cfg_rdata))
        fail($sformatf("cfg_rdata is %h (cfg_ack %b)", cfg_rdata, cfg_ack));
      else if (!cfg_ack && cfg_rdata != '0)
        fail($sformatf("cfg_rdata is %h while cfg_ack is low", cfg_rdata));
    end
  end

  // RESETS
  // Both pins fall together once the clocks have run for a while from the
  // unknown start, and each rises after its minimum length. The design's own
  // assertions are off until both domains are out of reset, since they read
  // registers that are unknown until the reset reaches them.
  task automatic apply_resets();
    $assertoff(0, dut);
    repeat (4) @(negedge cfg_clk);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        repeat (ASSERT_EDGES) @(posedge clk);
        @(negedge clk);
        clk_armed = 1'b1;
      end
      begin
        repeat (ASSERT_EDGES) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_armed = 1'b1;
      end
      begin
        repeat (CLK_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    repeat (RELEASE_EDGES) @(negedge cfg_clk);
    repeat (RELEASE_EDGES) @(negedge clk);
    $asserton(0, dut);
  endtask

  // REGISTER PORT
  task automatic cfg_access(bit we, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(negedge cfg_clk);
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < ACK_WATCHDOG);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack for address %h", addr));
    end
    rdata = cfg_rdata;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < ACK_WATCHDOG);
    if (cfg_ack !== 1'b0) fail($sformatf("cfg_ack stays high for address %h", addr));
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
  endtask

  task automatic cfg_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, addr, data, unused);
  endtask

  task automatic cfg_expect(logic [15:0] addr, logic [31:0] value);
    logic [31:0] data;
    cfg_access(1'b0, addr, '0, data);
    if (data !== value) fail($sformatf("address %h reads %h, not %h", addr, data, value));
  endtask

  // Road r: offsets and half-widths spread over the superlayers, and one
  // road in four switched off.
  function automatic logic [DEF_W-1:0] road_word(int r);
    logic [DEF_W-1:0] word;
    word = '0;
    for (int s = 0; s < SL; s++) begin
      word[6 * s +: OFFSET_W] = OFFSET_W'((r + 3 * s) % 16);
      word[6 * s + OFFSET_W +: HALF_W] = HALF_W'((r + s) % 4);
    end
    word[THR_LSB +: 2] = 2'(r % 4);
    return word;
  endfunction

  // FRAMES
  logic [31:0] lfsr = 32'h1d2c_3b4a;

  function automatic logic [SEG_W-1:0] next_beat();
    logic [SEG_W-1:0] beat;
    for (int i = 0; i < SEG_W; i++) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      beat[i] = lfsr[0] & lfsr[7] & lfsr[13];   // about one bin in eight
    end
    return beat;
  endfunction

  task automatic send_frame(int gap);
    for (int k = 0; k < BEATS; k++) begin
      @(negedge clk);
      seg_valid = 1'b1;
      seg_data = next_beat();
    end
    @(negedge clk);
    seg_valid = 1'b0;
    seg_data = '0;
    repeat (gap) @(negedge clk);
  endtask

  // SEQUENCE
  int accepted;

  initial begin
    errors = 0;
    clk_samples = 0;
    cfg_samples = 0;
    track_beats = 0;
    tracks_found = 0;
    accepted = 0;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    seg_valid = 1'b0;
    seg_data = '0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    apply_resets();
    repeat (IDLE_CYCLES) @(negedge clk);

    // Page 0 of every memory, one lane write each
    for (int w = 0; w < WORDS; w++) begin
      for (int l = 0; l < LANES; l++) begin
        cfg_write(LANE_BASE + 16'(l << 8) + 16'(w), road_word(LANES * w + l));
      end
    end
    cfg_write(PAGE_ADDR, 32'd0);
    cfg_write(SL_MASK_ADDR, 32'h04);
    cfg_expect(SL_MASK_ADDR, 32'h04);
    cfg_expect(LANE_BASE + 16'h0205, road_word(LANES * 5 + 2));

    // Two frames at the minimum spacing, one too early, and one more while
    // the sector mask is written
    send_frame(WORDS - BEATS - 1);
    send_frame(2);
    send_frame(WORDS + 8);
    accepted = 2;
    fork
      cfg_write(SECTOR_MASK_ADDR, 32'h0000_8001);
      begin
        send_frame(4 * WORDS);
        accepted++;
      end
    join
    repeat (IDLE_CYCLES) @(negedge clk);
    cfg_expect(FRAMES_ADDR, 32'(accepted));
    cfg_expect(DROPPED_ADDR, 32'd1);
    repeat (IDLE_CYCLES) @(negedge clk);

    // SUMMARY
    if (track_beats != TRK_BEATS * accepted)
      fail($sformatf("%0d track beats for %0d frames", track_beats, accepted));
    if (clk_samples < MIN_CLK_SAMPLES || cfg_samples < MIN_CFG_SAMPLES)
      fail($sformatf("only %0d clk and %0d cfg_clk samples", clk_samples, cfg_samples));
    $display("trf_xcheck_tb: %0d clk samples, %0d cfg_clk samples, %0d track beats, %0d tracks, %0d errors",
             clk_samples, cfg_samples, track_beats, tracks_found, errors);
    if (errors == 0) $display("XCHECK PASSED: kedougou_trf");
    else $error("XCHECK FAILED: %0d errors", errors);
    $finish;
  end

endmodule
