// Segment input register and frame sequencer.
module trf_input_stage
  import trf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     seg_valid,
  input  logic [SEG_W-1:0]         seg_data,
  output logic                     beat_valid,   // forward the registered beat
  output logic [$clog2(BEATS)-1:0] beat_index,
  output logic                     beat_last,    // eighth beat of an accepted frame
  output logic [SEG_W-1:0]         beat_data,
  output logic [15:0]              frames,
  output logic [15:0]              dropped
);

  localparam int INDEX_W = $clog2(BEATS);
  localparam int SPACING_W = $clog2(WORDS + 1);

  typedef enum logic [1:0] {
    WAIT_IDLE,
    READY,
    LOAD
  } state_t;

  // INPUT REGISTER
  logic             seg_valid_q;
  logic [SEG_W-1:0] seg_data_q;

  // The valid register is held high in reset, so that a beat seen in the
  // first cycle after the reset is never taken for the start of a frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_valid_q <= 1'b1;
    end else begin
      seg_valid_q <= seg_valid;
    end
  end

  always_ff @(posedge clk) begin
    seg_data_q <= seg_data;
  end

  assign beat_data = seg_data_q;

  // FRAME SEQUENCER
  state_t               state;
  state_t               state_next;
  logic [INDEX_W-1:0]   count;
  logic [INDEX_W-1:0]   count_next;
  logic                 taking;       // the frame in progress is forwarded
  logic                 taking_next;
  logic [SPACING_W-1:0] spacing;      // cycles since the start of the last accepted frame, saturating
  logic                 admit;
  logic                 count_drop;

  assign admit = (spacing == SPACING_W'(WORDS));

  always_comb begin
    state_next = state;
    count_next = count;
    taking_next = taking;
    beat_valid = 1'b0;
    beat_last = 1'b0;
    count_drop = 1'b0;

    case (state)
      WAIT_IDLE: begin
        if (!seg_valid_q) begin
          state_next = READY;
        end
      end

      READY: begin
        if (seg_valid_q) begin
          state_next = LOAD;
          count_next = INDEX_W'(1);
          taking_next = admit;
          beat_valid = admit;
          count_drop = !admit;
        end
      end

      LOAD: begin
        if (!seg_valid_q) begin
          state_next = READY;
          count_next = '0;
          count_drop = taking;
        end else begin
          count_next = count + INDEX_W'(1);
          beat_valid = taking;
          if (count == INDEX_W'(BEATS - 1)) begin
            state_next = WAIT_IDLE;
            beat_last = taking;
          end
        end
      end

      default: begin
        state_next = WAIT_IDLE;
        count_next = '0;
      end
    endcase
  end

  assign beat_index = count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_IDLE;
      count <= '0;
      taking <= 1'b0;
    end else begin
      state <= state_next;
      count <= count_next;
      taking <= taking_next;
    end
  end

  // FRAME SPACING
  // The count restarts at the eighth beat, with the eight cycles since the
  // frame's first beat, so that a frame that breaks off sets no bound.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing <= SPACING_W'(WORDS);
    end else if (beat_last) begin
      spacing <= SPACING_W'(BEATS);
    end else if (!admit) begin
      spacing <= spacing + SPACING_W'(1);
    end
  end

  // COUNTERS
  // The events are registered first, which keeps the sequencer's decode off
  // the carry chains.
  logic frame_event;
  logic drop_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_event <= 1'b0;
      drop_event <= 1'b0;
      frames <= '0;
      dropped <= '0;
    end else begin
      frame_event <= beat_last;
      drop_event <= count_drop;
      if (frame_event) begin
        frames <= frames + 16'd1;
      end
      if (drop_event) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

endmodule
