// Issue-queue bank with a one-cycle wakeup and oldest-ready select loop.
module isq_bank
  import isq_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out,

  // Dispatch bus
  input  logic [SLOTS-1:0]         alloc_valid,
  input  logic [SLOTS-1:0]         alloc_port,
  input  logic [2*SLOTS-1:0]       alloc_ready,
  input  logic [4*SLOTS-1:0]       alloc_shadow,
  input  logic [SLOTS*UOP_W-1:0]   alloc_uop,

  // Grants
  output logic [1:0]               gnt_valid,
  output logic [2*TAG_W-1:0]       gnt_tag,
  output logic [3:0]               gnt_shadow,

  // Registered grants
  input  logic [WAKE_N-1:0]        wake_valid,
  input  logic [WAKE_N*TAG_W-1:0]  wake_tag,
  input  logic [2*WAKE_N-1:0]      wake_shadow,

  // Load and completion tags
  input  logic [1:0]               ld_valid,
  input  logic [2*TAG_W-1:0]       ld_tag,
  input  logic                     ld_cancel,
  input  logic [1:0]               cpl_valid,
  input  logic [2*TAG_W-1:0]       cpl_tag,

  // Issue
  output logic [1:0]               iss_valid,
  output logic [2*UOP_W-1:0]       iss_uop,
  output logic [3:0]               iss_shadow,

  // Credits
  output logic [2:0]               free_count
);

  localparam int PAYLOAD_W = UOP_W - 2 * TAG_W;   // payload without the source tags
  localparam int GRANT_N   = WAKE_N;              // grant tags compared by every entry
  localparam int PAST_N    = WAKE_N + 4;          // tags held for the entry write
  localparam int SNOOP_N   = 2 + WAKE_N + 4 + PAST_N;

  // BASE REVISION
  // The load-shadow inputs are unread and the shadow outputs low until the final revision.
  // Scan chains are stitched after synthesis.
  logic unused_inputs;

  assign unused_inputs = ^{scan_in, alloc_shadow, wake_shadow, ld_cancel};
  assign gnt_shadow    = '0;
  assign iss_shadow    = '0;
  assign scan_out      = '0;

  // RESET REGISTER
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ENTRY STATE
  logic [ENTRIES-1:0]         entry_valid;
  logic [ENTRIES-1:0]         entry_port;
  logic [ENTRIES-1:0]         entry_ready;
  logic [ENTRIES-1:0]         entry_broadcast;
  logic [ENTRIES-1:0]         entry_write;
  logic [ENTRIES-1:0]         entry_grant;
  logic [ENTRIES*UOP_W-1:0]   entry_uop;

  // WAKEUP TAGS
  // Own grants of this cycle and the registered grants of the other banks
  logic [GRANT_N-1:0]         grant_valid;
  logic [GRANT_N*TAG_W-1:0]   grant_tag;

  assign grant_valid = {wake_valid[WAKE_N-1:2], gnt_valid};
  assign grant_tag   = {wake_tag[WAKE_N*TAG_W-1:2*TAG_W], gnt_tag};

  // Previous cycle's registered grant, load and completion tags
  logic [PAST_N-1:0]          past_valid;
  logic [PAST_N*TAG_W-1:0]    past_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      past_valid <= '0;
      past_tag   <= '0;
    end else begin
      past_valid <= {cpl_valid, ld_valid, wake_valid};
      past_tag   <= {cpl_tag, ld_tag, wake_tag};
    end
  end

  logic [SNOOP_N-1:0]         snoop_valid;
  logic [SNOOP_N*TAG_W-1:0]   snoop_tag;

  assign snoop_valid = {past_valid, cpl_valid, ld_valid, wake_valid, gnt_valid};
  assign snoop_tag   = {past_tag, cpl_tag, ld_tag, wake_tag, gnt_tag};

  // ENTRY WRITE
  logic [ENTRIES-1:0]         write_first;
  logic [ENTRIES-1:0]         write_second;
  logic                       first_port;
  logic [1:0]                 first_ready;
  logic [2*TAG_W-1:0]         first_source;
  logic [PAYLOAD_W-1:0]       first_payload;
  logic                       second_port;
  logic [1:0]                 second_ready;
  logic [2*TAG_W-1:0]         second_source;
  logic [PAYLOAD_W-1:0]       second_payload;

  isq_bank_alloc #(
    .SNOOP_N   (SNOOP_N),
    .PAYLOAD_W (PAYLOAD_W)
  ) u_alloc (
    .alloc_valid    (alloc_valid),
    .alloc_port     (alloc_port),
    .alloc_ready    (alloc_ready),
    .alloc_uop      (alloc_uop),
    .free           (~entry_valid),
    .snoop_valid    (snoop_valid),
    .snoop_tag      (snoop_tag),
    .write_first    (write_first),
    .write_second   (write_second),
    .first_port     (first_port),
    .first_ready    (first_ready),
    .first_source   (first_source),
    .first_payload  (first_payload),
    .second_port    (second_port),
    .second_ready   (second_ready),
    .second_source  (second_source),
    .second_payload (second_payload)
  );

  assign entry_write = write_first | write_second;

  // ENTRIES
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic                 write_port;
    logic [1:0]           write_ready;
    logic [2*TAG_W-1:0]   write_source;
    logic [PAYLOAD_W-1:0] write_payload;
    logic [1:0]           ready;
    logic [2*TAG_W-1:0]   source;
    logic [PAYLOAD_W-1:0] payload;

    assign write_port    = write_second[k] ? second_port : first_port;
    assign write_ready   = write_second[k] ? second_ready : first_ready;
    assign write_source  = write_second[k] ? second_source : first_source;
    assign write_payload = write_second[k] ? second_payload : first_payload;

    isq_bank_entry #(
      .GRANT_TAGS (GRANT_N),
      .PAYLOAD_W  (PAYLOAD_W)
    ) u_entry (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .write         (entry_write[k]),
      .write_port    (write_port),
      .write_ready   (write_ready),
      .write_source  (write_source),
      .write_payload (write_payload),
      .grant_valid   (grant_valid),
      .grant_tag     (grant_tag),
      .ld_valid      (ld_valid),
      .ld_tag        (ld_tag),
      .cpl_valid     (cpl_valid),
      .cpl_tag       (cpl_tag),
      .grant         (entry_grant[k]),
      .valid         (entry_valid[k]),
      .port          (entry_port[k]),
      .ready         (ready),
      .source        (source),
      .payload       (payload)
    );

    assign entry_ready[k]               = &ready;
    assign entry_broadcast[k]           = payload[SINGLE-2*TAG_W] & payload[DST_VLD-2*TAG_W];
    assign entry_uop[k*UOP_W +: UOP_W]  = {payload[PAYLOAD_W-1:TAG_W], source, payload[TAG_W-1:0]};
  end

  // SELECT
  logic [ENTRIES-1:0]         request0;
  logic [ENTRIES-1:0]         request1;
  logic [ENTRIES-1:0]         grant0;
  logic [ENTRIES-1:0]         grant1;

  assign request0 = entry_valid & entry_ready & ~entry_port;
  assign request1 = entry_valid & entry_ready & entry_port;

  isq_bank_age u_age (
    .clk      (clk),
    .reset_n  (reset_n),
    .write    (entry_write),
    .request0 (request0),
    .request1 (request1),
    .grant0   (grant0),
    .grant1   (grant1)
  );

  assign entry_grant = grant0 | grant1;

  // GRANT TAGS
  always_comb begin
    gnt_tag = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      gnt_tag[0 +: TAG_W]     = gnt_tag[0 +: TAG_W] | ({TAG_W{grant0[k]}} & entry_uop[k*UOP_W+DST_LSB +: TAG_W]);
      gnt_tag[TAG_W +: TAG_W] = gnt_tag[TAG_W +: TAG_W] | ({TAG_W{grant1[k]}} & entry_uop[k*UOP_W+DST_LSB +: TAG_W]);
    end
  end

  assign gnt_valid[0] = |(grant0 & entry_broadcast);
  assign gnt_valid[1] = |(grant1 & entry_broadcast);

  // ISSUE AND FREE REGISTERS
  logic [ENTRIES-1:0]         issue0;
  logic [ENTRIES-1:0]         issue1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue0     <= '0;
      issue1     <= '0;
      iss_valid  <= '0;
      free_count <= '0;
    end else begin
      issue0     <= grant0;
      issue1     <= grant1;
      iss_valid  <= {|grant1, |grant0};
      free_count <= {2'b00, |grant0} + {2'b00, |grant1};
    end
  end

  // PAYLOAD READ
  // An entry freed by its grant is written again at the end of the read cycle at the earliest,
  // so the read still sees the granted micro-op.
  always_comb begin
    iss_uop = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      iss_uop[0 +: UOP_W]     = iss_uop[0 +: UOP_W] | ({UOP_W{issue0[k]}} & entry_uop[k*UOP_W +: UOP_W]);
      iss_uop[UOP_W +: UOP_W] = iss_uop[UOP_W +: UOP_W] | ({UOP_W{issue1[k]}} & entry_uop[k*UOP_W +: UOP_W]);
    end
  end

endmodule
