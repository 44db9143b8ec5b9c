// Register-port handshake on the cfg_clk side.
module trf_cfg_port
  import trf_pkg::*;
(
  input  logic                  cfg_clk,
  input  logic                  rst_n,
  input  logic                  cfg_req,
  input  logic                  cfg_we,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_wdata,
  output logic                  cfg_ack,
  output logic [CFG_DATA_W-1:0] cfg_rdata,
  output logic                  req_out,      // to the clk domain
  output logic                  held_we,
  output logic [CFG_ADDR_W-1:0] held_addr,
  output logic [CFG_DATA_W-1:0] held_wdata,
  input  logic                  ack_in,       // from the clk domain
  input  logic [CFG_DATA_W-1:0] read_data     // held in the clk domain while ack_in is high
);

  typedef enum logic [2:0] {
    IDLE,
    BUSY,
    ACK,
    DRAIN,
    SETTLE
  } state_t;

  // ACKNOWLEDGE SYNCHRONIZER
  logic ack_sync;

  trf_sync u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (rst_n),
    .d     (ack_in),
    .q     (ack_sync)
  );

  // HANDSHAKE
  // The acknowledge must read low in two cycles running before the next
  // request is taken. After a clk reset the clk domain may repeat an access
  // whose acknowledge arrives late, and this keeps that pulse from being taken
  // for the acknowledge of the next request.
  state_t state;
  logic   take;

  // The held registers have no reset, so a request is not taken while the
  // domain is in reset: the clk side may still be using what they hold.
  assign take = (state == IDLE) & cfg_req & !ack_sync & rst_n;

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      req_out <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= BUSY;
            req_out <= 1'b1;
          end
        end

        BUSY: begin
          if (ack_sync) begin
            state <= ACK;
            cfg_ack <= 1'b1;
            cfg_rdata <= held_we ? '0 : read_data;
          end
        end

        ACK: begin
          if (!cfg_req) begin
            state <= DRAIN;
            req_out <= 1'b0;
            cfg_ack <= 1'b0;
            cfg_rdata <= '0;
          end
        end

        DRAIN: begin
          if (!ack_sync) begin
            state <= SETTLE;
          end
        end

        SETTLE: begin
          state <= ack_sync ? DRAIN : IDLE;
        end

        default: begin
          state <= IDLE;
          req_out <= 1'b0;
          cfg_ack <= 1'b0;
          cfg_rdata <= '0;
        end
      endcase
    end
  end

  // HELD REQUEST
  always_ff @(posedge cfg_clk) begin
    if (take) begin
      held_we <= cfg_we;
      held_addr <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

endmodule
