// Top level of the road finder: input stage, partitions, road memories, merge and register port.
module kedougou_trf
  import trf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,
  input  logic                  seg_valid,
  input  logic [SEG_W-1:0]      seg_data,
  output logic                  trk_valid,
  output logic [TRK_W-1:0]      trk_data,
  input  logic                  cfg_req,
  input  logic                  cfg_we,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_wdata,
  output logic                  cfg_ack,
  output logic [CFG_DATA_W-1:0] cfg_rdata,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [CHAINS-1:0]     scan_in,
  output logic [CHAINS-1:0]     scan_out
);

  // RESETS
  logic clk_rst_n;
  logic cfg_rst_sync_n;

  trf_reset_sync u_clk_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (clk_rst_n)
  );

  trf_reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (cfg_rst_sync_n)
  );

  // SCAN
  // The top's own chains are stitched after the floorplan.
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // INPUT STAGE
  logic                     beat_valid;
  logic [$clog2(BEATS)-1:0] beat_index;
  logic                     beat_last;
  logic [SEG_W-1:0]         beat_data;
  logic [15:0]              frames;
  logic [15:0]              dropped;

  trf_input_stage u_input_stage (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .seg_valid  (seg_valid),
    .seg_data   (seg_data),
    .beat_valid (beat_valid),
    .beat_index (beat_index),
    .beat_last  (beat_last),
    .beat_data  (beat_data),
    .frames     (frames),
    .dropped    (dropped)
  );

  // DISTRIBUTION
  logic [QUADS-1:0]   map_valid;
  logic [2*QUADS-1:0] map_slot;
  logic               map_last;
  logic [SEG_W-1:0]   map_data_a;
  logic [SEG_W-1:0]   map_data_b;

  trf_distribute u_distribute (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .beat_valid (beat_valid),
    .beat_index (beat_index),
    .beat_last  (beat_last),
    .beat_data  (beat_data),
    .map_valid  (map_valid),
    .map_slot   (map_slot),
    .map_last   (map_last),
    .map_data_a (map_data_a),
    .map_data_b (map_data_b)
  );

  // REGISTER PORT
  logic                  req_cross;
  logic                  ack_cross;
  logic                  held_we;
  logic [CFG_ADDR_W-1:0] held_addr;
  logic [CFG_DATA_W-1:0] held_wdata;
  logic [CFG_DATA_W-1:0] held_rdata;

  trf_cfg_port u_cfg_port (
    .cfg_clk    (cfg_clk),
    .rst_n      (cfg_rst_sync_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .req_out    (req_cross),
    .held_we    (held_we),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .ack_in     (ack_cross),
    .read_data  (held_rdata)
  );

  logic                  mem_start;
  logic [MEMS-1:0]       mem_write;
  logic [MEMS-1:0]       mem_read;
  logic [MEMS-1:0]       mem_busy;
  logic [MEMS-1:0]       mem_read_valid;
  logic [MEMS*DEF_W-1:0] mem_read_data;
  logic [MEMS*DEF_W-1:0] mem_dout0;
  logic [PAGE_W-1:0]     page;
  logic [SL-1:0]         sl_mask;
  logic [CANDS-1:0]      sector_mask;

  trf_regfile u_regfile (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .req_in         (req_cross),
    .held_we        (held_we),
    .held_addr      (held_addr),
    .held_wdata     (held_wdata),
    .ack_out        (ack_cross),
    .read_data      (held_rdata),
    .mem_start      (mem_start),
    .mem_write      (mem_write),
    .mem_read       (mem_read),
    .mem_busy       (mem_busy),
    .mem_read_valid (mem_read_valid),
    .mem_read_data  (mem_read_data),
    .frames         (frames),
    .dropped        (dropped),
    .page           (page),
    .sl_mask        (sl_mask),
    .sector_mask    (sector_mask)
  );

  // PARTITIONS AND ROAD MEMORIES
  // Memory q*LANES + l is lane l of partition q. Its port 1 is addressed by
  // the partition's sweep, and the word read is captured beside the memory
  // and goes to the partition in the next cycle.
  logic [QUADS-1:0]                         road_read;
  logic [QUADS-1:0][WORD_W-1:0]             road_word;
  logic [QUADS-1:0]                         csb1;
  logic [QUADS-1:0][PAGE_W+WORD_W-1:0]      addr1;
  logic [MEMS-1:0][DEF_W-1:0]               road_def;
  logic [MEMS-1:0]                          csb0;
  logic [MEMS-1:0]                          web0;
  logic [MEMS-1:0][PAGE_W+WORD_W-1:0]       addr0;
  logic [MEMS-1:0][DEF_W-1:0]               din0;
  logic [MEMS-1:0]                          mem_phase;
  logic [QUADS-1:0]                         cand_valid;
  logic [QUADS*SECTORS*CAND_W-1:0]          cand_data;

  // PARTITION 0
  trf_quadrant u_quadrant0 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .map_valid  (map_valid[0]),
    .map_slot   (map_slot[1:0]),
    .map_last   (map_last),
    .map_data   (map_data_a),
    .sl_mask    (sl_mask),
    .road_read  (road_read[0]),
    .road_word  (road_word[0]),
    .road_def   ({road_def[2], road_def[1], road_def[0]}),
    .cand_valid (cand_valid[0]),
    .cand_data  (cand_data[119:0])
  );

  trf_road_port u_road_port0 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .road_read (road_read[0]),
    .road_word (road_word[0]),
    .page      (page),
    .csb1      (csb1[0]),
    .addr1     (addr1[0])
  );

  trf_mem_ctrl u_mem_ctrl_q0_l0 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .phase         (mem_phase[0]),
    .start         (mem_start),
    .write_request (mem_write[0]),
    .read_request  (mem_read[0]),
    .address       (held_addr[PAGE_W+WORD_W-1:0]),
    .write_data    (held_wdata),
    .road_read     (road_read[0]),
    .road_word     (road_word[0]),
    .map_last      (map_last),
    .busy          (mem_busy[0]),
    .read_valid    (mem_read_valid[0]),
    .dout0         (mem_dout0[31:0]),
    .read_word     (mem_read_data[31:0]),
    .csb0          (csb0[0]),
    .web0          (web0[0]),
    .addr0         (addr0[0]),
    .din0          (din0[0])
  );

  trf_road_ram u_road_ram_q0_l0 (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .phase    (mem_phase[0]),
    .csb0     (csb0[0]),
    .web0     (web0[0]),
    .addr0    (addr0[0]),
    .din0     (din0[0]),
    .dout0    (mem_dout0[31:0]),
    .csb1     (csb1[0]),
    .addr1    (addr1[0]),
    .road_def (road_def[0])
  );

  trf_mem_ctrl u_mem_ctrl_q0_l1 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .phase         (mem_phase[1]),
    .start         (mem_start),
    .write_request (mem_write[1]),
    .read_request  (mem_read[1]),
    .address       (held_addr[PAGE_W+WORD_W-1:0]),
    .write_data    (held_wdata),
    .road_read     (road_read[0]),
    .road_word     (road_word[0]),
    .map_last      (map_last),
    .busy          (mem_busy[1]),
    .read_valid    (mem_read_valid[1]),
    .dout0         (mem_dout0[63:32]),
    .read_word     (mem_read_data[63:32]),
    .csb0          (csb0[1]),
    .web0          (web0[1]),
    .addr0         (addr0[1]),
    .din0          (din0[1])
  );

  trf_road_ram u_road_ram_q0_l1 (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .phase    (mem_phase[1]),
    .csb0     (csb0[1]),
    .web0     (web0[1]),
    .addr0    (addr0[1]),
    .din0     (din0[1]),
    .dout0    (mem_dout0[63:32]),
    .csb1     (csb1[0]),
    .addr1    (addr1[0]),
    .road_def (road_def[1])
  );

  trf_mem_ctrl u_mem_ctrl_q0_l2 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .phase         (mem_phase[2]),
    .start         (mem_start),
    .write_request (mem_write[2]),
    .read_request  (mem_read[2]),
    .address       (held_addr[PAGE_W+WORD_W-1:0]),
    .write_data    (held_wdata),
    .road_read     (road_read[0]),
    .road_word     (road_word[0]),
    .map_last      (map_last),
    .busy          (mem_busy[2]),
    .read_valid    (mem_read_valid[2]),
    .dout0         (mem_dout0[95:64]),
    .read_word     (mem_read_data[95:64]),
    .csb0          (csb0[2]),
    .web0          (web0[2]),
    .addr0         (addr0[2]),
    .din0          (din0[2])
  );

  trf_road_ram u_road_ram_q0_l2 (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .phase    (mem_phase[2]),
    .csb0     (csb0[2]),
    .web0     (web0[2]),
    .addr0    (addr0[2]),
    .din0     (din0[2]),
    .dout0    (mem_dout0[95:64]),
    .csb1     (csb1[0]),
    .addr1    (addr1[0]),
    .road_def (road_def[2])
  );

  // PARTITION 1
  trf_quadrant u_quadrant1 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .map_valid  (map_valid[1]),
    .map_slot   (map_slot[3:2]),
    .map_last   (map_last),
    .map_data   (map_data_a),
    .sl_mask    (sl_mask),
    .road_read  (road_read[1]),
    .road_word  (road_word[1]),
    .road_def   ({road_def[5], road_def[4], road_def[3]}),
    .cand_valid (cand_valid[1]),
    .cand_data  (cand_data[239:120])
  );

  trf_road_port u_road_port1 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .road_read (road_read[1]),
    .road_word (road_word[1]),
    .page      (page),
    .csb1      (csb1[1]),
    .addr1     (addr1[1])
  );

  trf_mem_ctrl u_mem_ctrl_q1_l0 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .phase         (mem_phase[3]),
    .start         (mem_start),
    .write_request (mem_write[3]),
    .read_request  (mem_read[3]),
    .address       (held_addr[PAGE_W+WORD_W-1:0]),
    .write_data    (held_wdata),
    .road_read     (road_read[1]),
    .road_word     (road_word[1]),
    .map_last      (map_last),
    .busy          (mem_busy[3]),
    .read_valid    (mem_read_valid[3]),
    .dout0         (mem_dout0[127:96]),
    .read_word     (mem_read_data[127:96]),
    .csb0          (csb0[3]),
    .web0          (web0[3]),
    .addr0         (addr0[3]),
    .din0          (din0[3])
  );

  trf_road_ram u_road_ram_q1_l0 (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .phase    (mem_phase[3]),
    .csb0     (csb0[3]),
    .web0     (web0[3]),
    .addr0    (addr0[3]),
    .din0     (din0[3]),
    .dout0    (mem_dout0[127:96]),
    .csb1     (csb1[1]),
    .addr1    (addr1[1]),
    .road_def (road_def[3])
  );

  trf_mem_ctrl u_mem_ctrl_q1_l1 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .phase         (mem_phase[4]),
    .start         (mem_start),
    .write_request (mem_write[4]),
    .read_request  (mem_read[4]),
    .address       (held_addr[PAGE_W+WORD_W-1:0]),
    .write_data    (held_wdata),
    .road_read     (road_read[1]),
    .road_word     (road_word[1]),
    .map_last      (map_last),
    .busy          (mem_busy[4]),
    .read_valid    (mem_read_valid[4]),
    .dout0         (mem_dout0[159:128]),
    .read_word     (mem_read_data[159:128]),
    .csb0          (csb0[4]),
    .web0          (web0[4]),
    .addr0         (addr0[4]),
    .din0          (din0[4])
  );

  trf_road_ram u_road_ram_q1_l1 (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .phase    (mem_phase[4]),
    .csb0     (csb0[4]),
    .web0     (web0[4]),
    .addr0    (addr0[4]),
    .din0     (din0[4]),
    .dout0    (mem_dout0[159:128]),
    .csb1     (csb1[1]),
    .addr1    (addr1[1]),
    .road_def (road_def[4])
  );

  trf_mem_ctrl u_mem_ctrl_q1_l2 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .phase         (mem_phase[5]),
    .start         (mem_start),
    .write_request (mem_write[5]),
    .read_request  (mem_read[5]),
    .address       (held_addr[PAGE_W+WORD_W-1:0]),
    .write_data    (held_wdata),
    .road_read     (road_read[1]),
    .road_word     (road_word[1]),
    .map_last      (map_last),
    .busy          (mem_busy[5]),
    .read_valid    (mem_read_valid[5]),
    .dout0         (mem_dout0[191:160]),
    .read_word     (mem_read_data[191:160]),
    .csb0          (csb0[5]),
    .web0          (web0[5]),
    .addr0         (addr0[5]),
    .din0          (din0[5])
  );

  trf_road_ram u_road_ram_q1_l2 (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .phase    (mem_phase[5]),
    .csb0     (csb0[5]),
    .web0     (web0[5]),
    .addr0    (addr0[5]),
    .din0     (din0[5]),
    .dout0    (mem_dout0[191:160]),
    .csb1     (csb1[1]),
    .addr1    (addr1[1]),
    .road_def (road_def[5])
  );

  // PARTITION 2
  trf_quadrant u_quadrant2 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8]),
    .map_valid  (map_valid[2]),
    .map_slot   (map_slot[5:4]),
    .map_last   (map_last),
    .map_data   (map_data_b),
    .sl_mask    (sl_mask),
    .road_read  (road_read[2]),
    .road_word  (road_word[2]),
    .road_def   ({road_def[8], road_def[7], road_def[6]}),
    .cand_valid (cand_valid[2]),
    .cand_data  (cand_data[359:240])
  );

  trf_road_port u_road_port2 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .road_read (road_read[2]),
    .road_word (road_word[2]),
    .page      (page),
    .csb1      (csb1[2]),
    .addr1     (addr1[2])
  );

  trf_mem_ctrl u_mem_ctrl_q2_l0 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .phase         (mem_phase[6]),
    .start         (mem_start),
    .write_request (mem_write[6]),
    .read_request  (mem_read[6]),
    .address       (held_addr[PAGE_W+WORD_W-1:0]),
    .write_data    (held_wdata),
    .road_read     (road_read[2]),
    .road_word     (road_word[2]),
    .map_last      (map_last),
    .busy          (mem_busy[6]),
    .read_valid    (mem_read_valid[6]),
    .dout0         (mem_dout0[223:192]),
    .read_word     (mem_read_data[223:192]),
    .csb0          (csb0[6]),
    .web0          (web0[6]),
    .addr0         (addr0[6]),
    .din0          (din0[6])
  );

  trf_road_ram u_road_ram_q2_l0 (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .phase    (mem_phase[6]),
    .csb0     (csb0[6]),
    .web0     (web0[6]),
    .addr0    (addr0[6]),
    .din0     (din0[6]),
    .dout0    (mem_dout0[223:192]),
    .csb1     (csb1[2]),
    .addr1    (addr1[2]),
    .road_def (road_def[6])
  );

  trf_mem_ctrl u_mem_ctrl_q2_l1 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .phase         (mem_phase[7]),
    .start         (mem_start),
    .write_request (mem_write[7]),
    .read_request  (mem_read[7]),
    .address       (held_addr[PAGE_W+WORD_W-1:0]),
    .write_data    (held_wdata),
    .road_read     (road_read[2]),
    .road_word     (road_word[2]),
    .map_last      (map_last),
    .busy          (mem_busy[7]),
    .read_valid    (mem_read_valid[7]),
    .dout0         (mem_dout0[255:224]),
    .read_word     (mem_read_data[255:224]),
    .csb0          (csb0[7]),
    .web0          (web0[7]),
    .addr0         (addr0[7]),
    .din0          (din0[7])
  );

  trf_road_ram u_road_ram_q2_l1 (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .phase    (mem_phase[7]),
    .csb0     (csb0[7]),
    .web0     (web0[7]),
    .addr0    (addr0[7]),
    .din0     (din0[7]),
    .dout0    (mem_dout0[255:224]),
    .csb1     (csb1[2]),
    .addr1    (addr1[2]),
    .road_def (road_def[7])
  );

  trf_mem_ctrl u_mem_ctrl_q2_l2 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .phase         (mem_phase[8]),
    .start         (mem_start),
    .write_request (mem_write[8]),
    .read_request  (mem_read[8]),
    .address       (held_addr[PAGE_W+WORD_W-1:0]),
    .write_data    (held_wdata),
    .road_read     (road_read[2]),
    .road_word     (road_word[2]),
    .map_last      (map_last),
    .busy          (mem_busy[8]),
    .read_valid    (mem_read_valid[8]),
    .dout0         (mem_dout0[287:256]),
    .read_word     (mem_read_data[287:256]),
    .csb0          (csb0[8]),
    .web0          (web0[8]),
    .addr0         (addr0[8]),
    .din0          (din0[8])
  );

  trf_road_ram u_road_ram_q2_l2 (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .phase    (mem_phase[8]),
    .csb0     (csb0[8]),
    .web0     (web0[8]),
    .addr0    (addr0[8]),
    .din0     (din0[8]),
    .dout0    (mem_dout0[287:256]),
    .csb1     (csb1[2]),
    .addr1    (addr1[2]),
    .road_def (road_def[8])
  );

  // PARTITION 3
  trf_quadrant u_quadrant3 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10]),
    .map_valid  (map_valid[3]),
    .map_slot   (map_slot[7:6]),
    .map_last   (map_last),
    .map_data   (map_data_b),
    .sl_mask    (sl_mask),
    .road_read  (road_read[3]),
    .road_word  (road_word[3]),
    .road_def   ({road_def[11], road_def[10], road_def[9]}),
    .cand_valid (cand_valid[3]),
    .cand_data  (cand_data[479:360])
  );

  trf_road_port u_road_port3 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .road_read (road_read[3]),
    .road_word (road_word[3]),
    .page      (page),
    .csb1      (csb1[3]),
    .addr1     (addr1[3])
  );

  trf_mem_ctrl u_mem_ctrl_q3_l0 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .phase         (mem_phase[9]),
    .start         (mem_start),
    .write_request (mem_write[9]),
    .read_request  (mem_read[9]),
    .address       (held_addr[PAGE_W+WORD_W-1:0]),
    .write_data    (held_wdata),
    .road_read     (road_read[3]),
    .road_word     (road_word[3]),
    .map_last      (map_last),
    .busy          (mem_busy[9]),
    .read_valid    (mem_read_valid[9]),
    .dout0         (mem_dout0[319:288]),
    .read_word     (mem_read_data[319:288]),
    .csb0          (csb0[9]),
    .web0          (web0[9]),
    .addr0         (addr0[9]),
    .din0          (din0[9])
  );

  trf_road_ram u_road_ram_q3_l0 (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .phase    (mem_phase[9]),
    .csb0     (csb0[9]),
    .web0     (web0[9]),
    .addr0    (addr0[9]),
    .din0     (din0[9]),
    .dout0    (mem_dout0[319:288]),
    .csb1     (csb1[3]),
    .addr1    (addr1[3]),
    .road_def (road_def[9])
  );

  trf_mem_ctrl u_mem_ctrl_q3_l1 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .phase         (mem_phase[10]),
    .start         (mem_start),
    .write_request (mem_write[10]),
    .read_request  (mem_read[10]),
    .address       (held_addr[PAGE_W+WORD_W-1:0]),
    .write_data    (held_wdata),
    .road_read     (road_read[3]),
    .road_word     (road_word[3]),
    .map_last      (map_last),
    .busy          (mem_busy[10]),
    .read_valid    (mem_read_valid[10]),
    .dout0         (mem_dout0[351:320]),
    .read_word     (mem_read_data[351:320]),
    .csb0          (csb0[10]),
    .web0          (web0[10]),
    .addr0         (addr0[10]),
    .din0          (din0[10])
  );

  trf_road_ram u_road_ram_q3_l1 (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .phase    (mem_phase[10]),
    .csb0     (csb0[10]),
    .web0     (web0[10]),
    .addr0    (addr0[10]),
    .din0     (din0[10]),
    .dout0    (mem_dout0[351:320]),
    .csb1     (csb1[3]),
    .addr1    (addr1[3]),
    .road_def (road_def[10])
  );

  trf_mem_ctrl u_mem_ctrl_q3_l2 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .phase         (mem_phase[11]),
    .start         (mem_start),
    .write_request (mem_write[11]),
    .read_request  (mem_read[11]),
    .address       (held_addr[PAGE_W+WORD_W-1:0]),
    .write_data    (held_wdata),
    .road_read     (road_read[3]),
    .road_word     (road_word[3]),
    .map_last      (map_last),
    .busy          (mem_busy[11]),
    .read_valid    (mem_read_valid[11]),
    .dout0         (mem_dout0[383:352]),
    .read_word     (mem_read_data[383:352]),
    .csb0          (csb0[11]),
    .web0          (web0[11]),
    .addr0         (addr0[11]),
    .din0          (din0[11])
  );

  trf_road_ram u_road_ram_q3_l2 (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .phase    (mem_phase[11]),
    .csb0     (csb0[11]),
    .web0     (web0[11]),
    .addr0    (addr0[11]),
    .din0     (din0[11]),
    .dout0    (mem_dout0[383:352]),
    .csb1     (csb1[3]),
    .addr1    (addr1[3]),
    .road_def (road_def[11])
  );

  // MERGE
  trf_merge u_merge (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .cand_valid  (cand_valid),
    .cand_data   (cand_data),
    .sector_mask (sector_mask),
    .trk_valid   (trk_valid),
    .trk_data    (trk_data)
  );

endmodule
