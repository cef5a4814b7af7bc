// Age matrix and oldest-ready select for both issue ports.
module isq_bank_age
  import isq_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic [ENTRIES-1:0] write,
  input  logic [ENTRIES-1:0] request0,
  input  logic [ENTRIES-1:0] request1,
  output logic [ENTRIES-1:0] grant0,
  output logic [ENTRIES-1:0] grant1
);

  // AGE MATRIX
  // older[i*ENTRIES+j] is set when entry i is older than entry j. Only the pairs i < j hold a
  // flop. A write makes the entry younger than all others, and of two entries written together
  // the higher one is the younger, so its write wins.
  logic [ENTRIES*ENTRIES-1:0] older;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_column
      if (i < j) begin : g_pair
        logic lower_older;

        always_ff @(posedge clk) begin
          if (!reset_n) begin
            lower_older <= 1'b0;
          end else if (write[j]) begin
            lower_older <= 1'b1;
          end else if (write[i]) begin
            lower_older <= 1'b0;
          end
        end

        assign older[i*ENTRIES+j] = lower_older;
        assign older[j*ENTRIES+i] = ~lower_older;
      end else if (i == j) begin : g_self
        assign older[i*ENTRIES+j] = 1'b0;
      end
    end
  end

  // OLDEST-READY SELECT
  for (genvar i = 0; i < ENTRIES; i++) begin : g_select
    logic [ENTRIES-1:0] ahead;   // entries older than entry i

    for (genvar j = 0; j < ENTRIES; j++) begin : g_ahead
      assign ahead[j] = older[j*ENTRIES+i];
    end

    assign grant0[i] = request0[i] & ~|(request0 & ahead);
    assign grant1[i] = request1[i] & ~|(request1 & ahead);
  end

endmodule
