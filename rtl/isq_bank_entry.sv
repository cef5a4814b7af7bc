// One issue-queue entry: state, source wakeup and gated payload.
module isq_bank_entry
  import isq_pkg::*;
#(
  parameter int GRANT_TAGS = 8,
  parameter int PAYLOAD_W  = UOP_W - 2 * TAG_W
) (
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,

  // Entry write
  input  logic                              write,
  input  logic                              write_port,
  input  logic [1:0]                        write_ready,
  input  logic [2*TAG_W-1:0]                write_source,
  input  logic [PAYLOAD_W-1:0]              write_payload,

  // Wakeup and free
  input  logic [GRANT_TAGS-1:0]             grant_valid,
  input  logic [GRANT_TAGS*TAG_W-1:0]       grant_tag,
  input  logic [1:0]                        ld_valid,
  input  logic [2*TAG_W-1:0]                ld_tag,
  input  logic [1:0]                        cpl_valid,
  input  logic [2*TAG_W-1:0]                cpl_tag,
  input  logic                              grant,

  // State
  output logic                              valid,
  output logic                              port,
  output logic [1:0]                        ready,
  output logic [2*TAG_W-1:0]                source,
  output logic [PAYLOAD_W-1:0]              payload
);

  // VALID, PORT AND SOURCE TAGS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
    end else if (write) begin
      valid <= 1'b1;
    end else if (grant) begin
      valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port   <= 1'b0;
      source <= '0;
    end else if (write) begin
      port   <= write_port;
      source <= write_source;
    end
  end

  // SOURCE WAKEUP
  // Load and completion tags reach the bank late, so their matches are merged last.
  logic [1:0] grant_hit;
  logic [1:0] tag_hit;

  for (genvar s = 0; s < 2; s++) begin : g_source
    isq_bank_match #(
      .TAGS_N (GRANT_TAGS)
    ) u_grant_match (
      .tag       (source[s*TAG_W +: TAG_W]),
      .tag_valid (grant_valid),
      .tags      (grant_tag),
      .hit       (grant_hit[s])
    );

    isq_bank_match #(
      .TAGS_N (4)
    ) u_tag_match (
      .tag       (source[s*TAG_W +: TAG_W]),
      .tag_valid ({cpl_valid, ld_valid}),
      .tags      ({cpl_tag, ld_tag}),
      .hit       (tag_hit[s])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= '0;
    end else if (write) begin
      ready <= write_ready;
    end else begin
      ready <= ready | grant_hit | tag_hit;
    end
  end

  // PAYLOAD
  // Payload flops have no reset: they load on every write and are read only behind valid.
  logic payload_clk;

  isq_clock_gate u_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload <= write_payload;
  end

endmodule
