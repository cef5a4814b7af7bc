// Picks the bus slots and free entries of an entry write and finds its ready sources.
module isq_bank_alloc
  import isq_pkg::*;
#(
  parameter int SNOOP_N   = 26,
  parameter int PAYLOAD_W = UOP_W - 2 * TAG_W
) (
  // Dispatch bus
  input  logic [SLOTS-1:0]         alloc_valid,
  input  logic [SLOTS-1:0]         alloc_port,
  input  logic [2*SLOTS-1:0]       alloc_ready,
  input  logic [SLOTS*UOP_W-1:0]   alloc_uop,

  // Free entries and snooped tags
  input  logic [ENTRIES-1:0]       free,
  input  logic [SNOOP_N-1:0]       snoop_valid,
  input  logic [SNOOP_N*TAG_W-1:0] snoop_tag,

  // Entry selects
  output logic [ENTRIES-1:0]       write_first,
  output logic [ENTRIES-1:0]       write_second,

  // Older slot
  output logic                     first_port,
  output logic [1:0]               first_ready,
  output logic [2*TAG_W-1:0]       first_source,
  output logic [PAYLOAD_W-1:0]     first_payload,

  // Younger slot
  output logic                     second_port,
  output logic [1:0]               second_ready,
  output logic [2*TAG_W-1:0]       second_source,
  output logic [PAYLOAD_W-1:0]     second_payload
);

  // SLOT PICK
  // At most two slots are valid, so a valid slot with any valid slot below it is the younger.
  logic [SLOTS-1:0] first_slot;
  logic [SLOTS-1:0] second_slot;
  logic [SLOTS-1:0] slot_below;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    if (s == 0) begin : g_bottom
      assign slot_below[s] = 1'b0;
    end else begin : g_upper
      assign slot_below[s] = |alloc_valid[s-1:0];
    end

    assign first_slot[s]  = alloc_valid[s] & ~slot_below[s];
    assign second_slot[s] = alloc_valid[s] & slot_below[s];
  end

  // SLOT MUXES
  logic [UOP_W-1:0] first_uop;
  logic [UOP_W-1:0] second_uop;
  logic [1:0]       first_bus_ready;
  logic [1:0]       second_bus_ready;

  always_comb begin
    first_uop        = '0;
    second_uop       = '0;
    first_port       = 1'b0;
    second_port      = 1'b0;
    first_bus_ready  = '0;
    second_bus_ready = '0;
    for (int s = 0; s < SLOTS; s++) begin
      first_uop        = first_uop | ({UOP_W{first_slot[s]}} & alloc_uop[s*UOP_W +: UOP_W]);
      second_uop       = second_uop | ({UOP_W{second_slot[s]}} & alloc_uop[s*UOP_W +: UOP_W]);
      first_port       = first_port | (first_slot[s] & alloc_port[s]);
      second_port      = second_port | (second_slot[s] & alloc_port[s]);
      first_bus_ready  = first_bus_ready | ({2{first_slot[s]}} & alloc_ready[2*s +: 2]);
      second_bus_ready = second_bus_ready | ({2{second_slot[s]}} & alloc_ready[2*s +: 2]);
    end
  end

  assign first_source   = first_uop[SRC1_LSB+TAG_W-1:SRC0_LSB];
  assign second_source  = second_uop[SRC1_LSB+TAG_W-1:SRC0_LSB];
  assign first_payload  = {first_uop[UOP_W-1:DST_VLD], first_uop[DST_LSB +: TAG_W]};
  assign second_payload = {second_uop[UOP_W-1:DST_VLD], second_uop[DST_LSB +: TAG_W]};

  // READY SOURCES
  logic [1:0] first_hit;
  logic [1:0] second_hit;

  for (genvar s = 0; s < 2; s++) begin : g_source
    isq_bank_match #(
      .TAGS_N (SNOOP_N)
    ) u_first_match (
      .tag       (first_source[s*TAG_W +: TAG_W]),
      .tag_valid (snoop_valid),
      .tags      (snoop_tag),
      .hit       (first_hit[s])
    );

    isq_bank_match #(
      .TAGS_N (SNOOP_N)
    ) u_second_match (
      .tag       (second_source[s*TAG_W +: TAG_W]),
      .tag_valid (snoop_valid),
      .tags      (snoop_tag),
      .hit       (second_hit[s])
    );

    assign first_ready[s]  = first_bus_ready[s] | ~first_uop[SRC0_VLD+s] | first_hit[s];
    assign second_ready[s] = second_bus_ready[s] | ~second_uop[SRC0_VLD+s] | second_hit[s];
  end

  // FREE ENTRY PICK
  // Flags of at least one and at least two free entries below each entry.
  logic [ENTRIES-1:0] one_below;
  logic [ENTRIES-1:0] two_below;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_free
    if (k == 0) begin : g_bottom
      assign one_below[k] = 1'b0;
      assign two_below[k] = 1'b0;
    end else begin : g_upper
      assign one_below[k] = one_below[k-1] | free[k-1];
      assign two_below[k] = two_below[k-1] | (one_below[k-1] & free[k-1]);
    end
  end

  assign write_first  = free & ~one_below & {ENTRIES{|first_slot}};
  assign write_second = free & one_below & ~two_below & {ENTRIES{|second_slot}};

endmodule
