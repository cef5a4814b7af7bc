// Compares one source tag with a set of broadcast tags.
module isq_bank_match
  import isq_pkg::*;
#(
  parameter int TAGS_N = 12
) (
  input  logic [TAG_W-1:0]        tag,
  input  logic [TAGS_N-1:0]       tag_valid,
  input  logic [TAGS_N*TAG_W-1:0] tags,
  output logic                    hit
);

  logic [TAGS_N-1:0] equal;

  for (genvar k = 0; k < TAGS_N; k++) begin : g_tag
    assign equal[k] = tag_valid[k] & (tags[k*TAG_W +: TAG_W] == tag);
  end

  assign hit = |equal;

endmodule
