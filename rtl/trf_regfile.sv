// Register file and access sequencer of the register port in the clk domain.
module trf_regfile
  import trf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  req_in,       // from the cfg_clk domain
  input  logic                  held_we,
  input  logic [CFG_ADDR_W-1:0] held_addr,
  input  logic [CFG_DATA_W-1:0] held_wdata,
  output logic                  ack_out,      // to the cfg_clk domain
  output logic [CFG_DATA_W-1:0] read_data,

  output logic                  mem_start,    // first cycle of an access, for the held address and data
  output logic [MEMS-1:0]       mem_write,
  output logic [MEMS-1:0]       mem_read,
  input  logic [MEMS-1:0]       mem_busy,
  input  logic [MEMS-1:0]       mem_read_valid,
  input  logic [MEMS*DEF_W-1:0] mem_read_data,

  input  logic [15:0]           frames,
  input  logic [15:0]           dropped,
  output logic [PAGE_W-1:0]     page,
  output logic [SL-1:0]         sl_mask,
  output logic [CANDS-1:0]      sector_mask
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ACKED
  } state_t;

  // REQUEST SYNCHRONIZER
  logic req_sync;

  trf_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_in),
    .q     (req_sync)
  );

  // CLOCK GATE
  state_t state;
  logic   reg_clk;

  trf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((state != IDLE) | req_sync),
    .test_enable (scan_en),
    .gated_clk   (reg_clk)
  );

  // DECODE
  localparam logic [CFG_ADDR_W-1:0] PAGE_ADDR = 16'h2000;
  localparam logic [CFG_ADDR_W-1:0] SL_MASK_ADDR = 16'h2001;
  localparam logic [CFG_ADDR_W-1:0] SECTOR_MASK_ADDR = 16'h2002;
  localparam logic [CFG_ADDR_W-1:0] FRAMES_ADDR = 16'h2003;
  localparam logic [CFG_ADDR_W-1:0] DROPPED_ADDR = 16'h2004;

  logic            start;
  logic            road_hit;
  logic            lane_hit;
  logic [MEMS-1:0] road_select;
  logic [MEMS-1:0] lane_select;

  assign start = (state == IDLE) & req_sync;
  assign mem_start = start;

  always_comb begin
    road_hit = (held_addr[15:12] == 4'h0) & (held_addr[11:8] < 4'(MEMS));
    lane_hit = (held_addr[15:12] == 4'h1) & (held_addr[11:8] < 4'(LANES));
    for (int m = 0; m < MEMS; m++) begin
      road_select[m] = road_hit & (held_addr[11:8] == 4'(m));
      lane_select[m] = lane_hit & (held_addr[11:8] == 4'(m % LANES));
    end
  end

  // A lane write goes to every quadrant's memory of the lane, a lane read to
  // that of quadrant 0 alone.
  always_comb begin
    for (int m = 0; m < MEMS; m++) begin
      mem_write[m] = start & held_we & (road_select[m] | lane_select[m]);
      mem_read[m] = start & !held_we & (road_select[m] | (lane_select[m] & (m < LANES)));
    end
  end

  // ACCESS SEQUENCER
  // An access that ends after the request fell is not acknowledged. It can
  // only be a repeat after a clk reset, and the cfg_clk side has moved on.
  logic done;

  assign done = !(|mem_busy);

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ack_out <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync) begin
            state <= ACCESS;
          end
        end

        ACCESS: begin
          if (done) begin
            state <= req_sync ? ACKED : IDLE;
            ack_out <= req_sync;
          end
        end

        ACKED: begin
          if (!req_sync) begin
            state <= IDLE;
            ack_out <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
          ack_out <= 1'b0;
        end
      endcase
    end
  end

  // REGISTERS
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      page <= '0;
      sl_mask <= '0;
      sector_mask <= '0;
    end else if (start & held_we) begin
      if (held_addr == PAGE_ADDR) begin
        page <= held_wdata[PAGE_W-1:0];
      end
      if (held_addr == SL_MASK_ADDR) begin
        sl_mask <= held_wdata[SL-1:0];
      end
      if (held_addr == SECTOR_MASK_ADDR) begin
        sector_mask <= held_wdata[CANDS-1:0];
      end
    end
  end

  // READ DATA
  // Registers are read in the first cycle of the access, memories once their
  // controllers hold the word. Only one memory is read at a time.
  logic [CFG_DATA_W-1:0] register_data;
  logic [CFG_DATA_W-1:0] memory_data;

  always_comb begin
    register_data = '0;
    case (held_addr)
      PAGE_ADDR:        register_data[PAGE_W-1:0] = page;
      SL_MASK_ADDR:     register_data[SL-1:0] = sl_mask;
      SECTOR_MASK_ADDR: register_data[CANDS-1:0] = sector_mask;
      FRAMES_ADDR:      register_data[15:0] = frames;
      DROPPED_ADDR:     register_data[15:0] = dropped;
      default:          register_data = '0;
    endcase
  end

  always_comb begin
    memory_data = '0;
    for (int m = 0; m < MEMS; m++) begin
      memory_data = memory_data | ({CFG_DATA_W{mem_read_valid[m]}} & mem_read_data[DEF_W*m +: DEF_W]);
    end
  end

  always_ff @(posedge reg_clk) begin
    if (start) begin
      read_data <= register_data;
    end else if (|mem_read_valid) begin
      read_data <= memory_data;
    end
  end

endmodule
