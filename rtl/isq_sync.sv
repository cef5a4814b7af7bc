// Two-flop synchronizer for a level crossing into the clk domain.
module isq_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  // No reset here, because these flops also carry the reset pins themselves and must
  // pass every level, reset included, in exactly two edges.
  logic [WIDTH-1:0] sync_stage1_q;
  logic [WIDTH-1:0] sync_stage2_q;

  always_ff @(posedge clk) begin
    sync_stage1_q <= async_in;
    sync_stage2_q <= sync_stage1_q;
  end

  assign sync_out = sync_stage2_q;

endmodule
