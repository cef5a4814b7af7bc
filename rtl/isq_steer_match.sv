// Compares one source tag with the registered wakeup tags.
module isq_steer_match
  import isq_pkg::*;
#(
  parameter int TAGS_IN = 12
) (
  input  logic [TAG_W-1:0]              tag,
  input  logic [TAGS_IN-1:0]            wake_valid,
  input  logic [TAGS_IN-1:0][TAG_W-1:0] wake_tag,
  output logic                          hit
);

  logic [TAGS_IN-1:0] equal;

  always_comb begin
    for (int i = 0; i < TAGS_IN; i++) begin
      equal[i] = wake_valid[i] & (wake_tag[i] == tag);
    end
  end

  assign hit = |equal;

endmodule
