// Port-0 controller of one road memory for register-port accesses.
module trf_mem_ctrl
  import trf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       phase,          // divided clock of port 0, high in this cycle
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

  // ISSUE SLOTS
  // Port 0 latches its pins when the divided clock rises, at the end of a
  // cycle with phase low, and performs the access over the next two cycles.
  // An access is therefore issued only in a cycle with phase high, and waits
  // for the next such cycle otherwise.
  logic write_pending;
  logic read_pending;
  logic write_want;
  logic read_want;
  logic write_issue;
  logic read_issue;
  logic hold;

  assign write_want = write_request | write_pending;
  assign read_want = read_request | read_pending;
  assign write_issue = write_want & phase & !hold;
  assign read_issue = read_want & phase;

  // COLLISION HOLD
  // A write issued now is latched with the sweep read presented in the next
  // cycle and is still being performed during the read presented in the one
  // after. It waits for the next slot when either read can be its word: one
  // or two words after the current sweep address, words 0 and 1 of a sweep
  // whose map_last came in the previous cycle, and word 0 of one whose
  // map_last comes now. The page is not compared. A sweep reads each word
  // once, so the hold never lasts beyond one slot.
  logic              map_last_d;
  logic [WORD_W-1:0] word;

  assign word = address[WORD_W-1:0];
  assign hold = (road_read & ((road_word == word - WORD_W'(1)) | (road_word == word - WORD_W'(2))))
              | (map_last_d & (word <= WORD_W'(1)))
              | (map_last & (word == '0));

  // PORT 0
  // The memory pins come from registers with a synchronous reset, so that a
  // reset never moves them between clock edges. The selects stay low for two
  // cycles and change only when the divided clock falls, never at the edge
  // that raises it: there a simulation without delays shows the memory their
  // new values and silicon their old ones. The reset acts on the same edges
  // as the divider's, so an access latched before it always completes.
  logic read_issued;
  logic read_latched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_last_d <= 1'b0;
      write_pending <= 1'b0;
      read_pending <= 1'b0;
      read_issued <= 1'b0;
      read_latched <= 1'b0;
      read_valid <= 1'b0;
      csb0 <= 1'b1;
      web0 <= 1'b1;
    end else begin
      map_last_d <= map_last;
      write_pending <= write_want & !write_issue;
      read_pending <= read_want & !read_issue;
      read_issued <= read_issue;
      read_latched <= read_issued | (read_latched & phase);
      read_valid <= read_latched & !phase;
      if (phase) begin
        csb0 <= !(write_issue | read_issue);
        web0 <= !write_issue;
      end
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
  // dout0 is valid from after the fall of the divided clock until shortly
  // after its next rise, which is the edge that takes it here. Some memories
  // stand far from the register file, so the word crosses the die in the
  // next cycle.
  always_ff @(posedge clk) begin
    if (read_latched & !phase) begin
      read_word <= dout0;
    end
  end

  assign busy = write_pending | read_pending | read_issued | read_latched;

  // A held write must go at the next slot.
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n) && $past(rst_n, 2) && $past(write_want & phase & hold, 2)) begin
      assert ($isunknown({phase, hold}) || !phase || !hold)
        else $error("memory controller: write to word %0d held for a second slot", word);
    end
  end

endmodule
