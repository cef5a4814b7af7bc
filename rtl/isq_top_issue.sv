// Issue staging register of one bank's two issue ports.
module isq_top_issue
  import isq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         bank_iss_valid,
  input  logic [2*UOP_W-1:0] bank_iss_uop,
  output logic [1:0]         iss_valid,
  output logic [2*UOP_W-1:0] iss_uop
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid <= '0;
      iss_uop   <= '0;
    end else begin
      iss_valid <= bank_iss_valid;
      iss_uop   <= bank_iss_uop;
    end
  end

endmodule
