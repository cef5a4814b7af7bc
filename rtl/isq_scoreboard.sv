// Ready scoreboard of the physical tags.
module isq_scoreboard
  import isq_pkg::*;
#(
  parameter int READS  = 16,
  parameter int SETS   = 12,
  parameter int CLEARS = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic [SETS-1:0]              set_valid,
  input  logic [SETS-1:0][TAG_W-1:0]   set_tag,
  input  logic [CLEARS-1:0]            clear_valid,
  input  logic [CLEARS-1:0][TAG_W-1:0] clear_tag,
  input  logic                         clear_enable,  // late: the group leaves stage 1
  input  logic [READS-1:0][TAG_W-1:0]  read_tag,
  output logic [READS-1:0]             read_ready     // includes this cycle's sets
);

  // The clears of a cycle are registered and applied to every read and to the update of the
  // next cycle, which gives the same bits as clearing at the end of the cycle. This keeps the
  // late clear_enable off the 256 update terms.
  logic [TAGS-1:0]                 ready_q;      // ready bits before the registered clears
  logic [CLEARS-1:0]               clear_valid_q;
  logic [CLEARS-1:0][TAG_W-1:0]    clear_tag_q;
  logic [TAGS-1:0]                 woken;
  logic [TAGS-1:0]                 cleared;
  logic [TAGS-1:0]                 seen;

  // SET AND CLEAR DECODE
  always_comb begin
    woken = '0;
    for (int s = 0; s < SETS; s++) begin
      if (set_valid[s]) begin
        woken[set_tag[s]] = 1'b1;
      end
    end
  end

  always_comb begin
    cleared = '0;
    for (int c = 0; c < CLEARS; c++) begin
      if (clear_valid_q[c]) begin
        cleared[clear_tag_q[c]] = 1'b1;
      end
    end
  end

  assign seen = (ready_q & ~cleared) | woken;

  // READ PORTS
  // A read returns the bit at the start of the cycle or a set of this cycle, which is the
  // scoreboard read and the wakeup snoop of one source in a single mux.
  always_comb begin
    for (int r = 0; r < READS; r++) begin
      read_ready[r] = seen[read_tag[r]];
    end
  end

  // UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= '1;
      clear_valid_q <= '0;
      clear_tag_q <= '0;
    end else begin
      ready_q <= seen;
      clear_valid_q <= clear_valid & {CLEARS{clear_enable}};
      clear_tag_q <= clear_tag;
    end
  end

endmodule
