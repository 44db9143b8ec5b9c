// Port-0 controller of one road memory for register-port accesses.
module trf_mem_ctrl
  import trf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       start,          // first cycle of any register-port access
  input  logic                       write_request,  // first cycle of a write to this memory
  input  logic                       read_request,   // first cycle of a read of this memory
  input  logic [PAGE_W+WORD_W-1:0]   address,        // held request data
  input  logic [DEF_W-1:0]           write_data,
  input  logic                       road_read,      // the partition's sweep pins
  input  logic [WORD_W-1:0]          road_word,
  input  logic                       map_last,       // at the partition's pins
  output logic                       busy,           // the access ends in a later cycle
  input  logic [DEF_W-1:0]           dout0,
  output logic                       read_valid,     // read_word holds the read word
  output logic [DEF_W-1:0]           read_word,
  output logic                       csb0,
  output logic                       web0,
  output logic [PAGE_W+WORD_W-1:0]   addr0,
  output logic [DEF_W-1:0]           din0
);

  // COLLISION HOLD
  // A write loaded now reaches the memory at the next edge, together with the
  // sweep read presented in the next cycle. It waits one cycle when that read
  // can be the same word: the word after the current sweep address, or word 0
  // in the cycle after map_last. The page is not compared.
  logic              map_last_d;
  logic              pending;
  logic              want;
  logic              hold;
  logic              issue;
  logic [WORD_W-1:0] word;

  assign word = address[WORD_W-1:0];
  assign want = write_request | pending;
  assign hold = (road_read & (road_word == word - WORD_W'(1)))
              | (map_last_d & (word == '0));
  assign issue = want & !hold;

  // PORT 0
  // The memory pins come from registers with a synchronous reset, so that a
  // reset never moves them between clock edges and an issued write completes.
  logic read_stage;
  logic read_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_last_d <= 1'b0;
      pending <= 1'b0;
      read_stage <= 1'b0;
      read_ready <= 1'b0;
      read_valid <= 1'b0;
      csb0 <= 1'b1;
      web0 <= 1'b1;
    end else begin
      map_last_d <= map_last;
      pending <= want & hold;
      read_stage <= read_request;
      read_ready <= read_stage;
      read_valid <= read_ready;
      csb0 <= !(issue | read_request);
      web0 <= !issue;
    end
  end

  // Address and data are taken at the start of every access, whichever memory
  // it goes to, to keep the address decode off this wide load.
  always_ff @(posedge clk) begin
    if (start) begin
      addr0 <= address;
      din0 <= write_data;
    end
  end

  // READ WORD
  // dout0 is valid only from the falling edge, and some memories stand far
  // from the register file, so the word is taken here, beside the memory,
  // and crosses the die in the next cycle.
  always_ff @(posedge clk) begin
    if (read_ready) begin
      read_word <= dout0;
    end
  end

  assign busy = pending | read_stage | read_ready;

endmodule
