// Cross-bank wakeup register of one bank, placed in the channel south of it.
module isq_top_wake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  gnt_valid,
  input  logic [15:0] gnt_tag,
  input  logic [3:0]  gnt_shadow,
  output logic [1:0]  wake_valid,
  output logic [15:0] wake_tag,
  output logic [3:0]  wake_shadow
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_valid  <= '0;
      wake_tag    <= '0;
      wake_shadow <= '0;
    end else begin
      wake_valid  <= gnt_valid;
      wake_tag    <= gnt_tag;
      wake_shadow <= gnt_shadow;
    end
  end

endmodule
