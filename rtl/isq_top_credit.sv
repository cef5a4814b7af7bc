// Free-entry count of one bank, as steering may still fill it.
module isq_top_credit
  import isq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [SLOTS-1:0]     alloc_valid,
  input  logic [2:0]           free_count,
  output logic [CREDIT_W-1:0]  credit
);

  logic [CREDIT_W-1:0] allocated;
  logic [CREDIT_W-1:0] credit_next;

  // ALLOCATIONS THIS CYCLE
  always_comb begin
    allocated = '0;
    for (int s = 0; s < SLOTS; s++) begin
      allocated = allocated + CREDIT_W'(alloc_valid[s]);
    end
  end

  assign credit_next = credit - allocated + CREDIT_W'(free_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= CREDIT_W'(ENTRIES);
    end else begin
      credit <= credit_next;
    end
  end

endmodule
