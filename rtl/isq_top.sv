// Top level of the scheduler: partitions, cross-bank wakeup, credits, issue staging and register port.
module isq_top
  import isq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic [3:0]   disp_valid,
  input  logic [319:0] disp_uop,
  output logic         disp_ready,

  input  logic [1:0]   ld_valid,
  input  logic [15:0]  ld_tag,
  input  logic         ld_cancel,
  input  logic [1:0]   cpl_valid,
  input  logic [15:0]  cpl_tag,

  output logic [7:0]   iss_valid,
  output logic [639:0] iss_uop,
  output logic [15:0]  iss_shadow,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  // CORE RESET
  logic rst_sync_n;
  logic core_rst_n_q;                      // top's core logic and the partitions' rst_n

  isq_sync #(.WIDTH(1)) u_rst_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_sync_n)
  );

  // This stage is the reset itself, so it has none.
  always_ff @(posedge clk) begin
    core_rst_n_q <= rst_sync_n;
  end

  // CFG RESET
  logic cfg_rst_sync_n;

  isq_sync #(.WIDTH(1)) u_cfg_rst_sync (
    .clk      (cfg_clk),
    .async_in (cfg_rst_n),
    .sync_out (cfg_rst_sync_n)
  );

  // STEER PARTITION
  logic [SLOTS*BANKS-1:0]        alloc_valid;
  logic [SLOTS-1:0]              alloc_port;
  logic [2*SLOTS-1:0]            alloc_ready;
  logic [4*SLOTS-1:0]            alloc_shadow;
  logic [SLOTS*UOP_W-1:0]        alloc_uop;
  logic [WAKE_N-1:0]             wake_valid;
  logic [WAKE_N*TAG_W-1:0]       wake_tag;
  logic [2*WAKE_N-1:0]           wake_shadow;
  logic [BANKS*CREDIT_W-1:0]     credit;
  logic [3:0]                    bank_enable;
  logic                          steer_mode;
  logic [7:0]                    wbuf_count;
  logic [1:0]                    release_count;
  logic [3:0]                    steer_scan_out;

  isq_steer u_steer (
    .clk               (clk),
    .rst_n             (core_rst_n_q),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (steer_scan_out),
    .disp_valid        (disp_valid),
    .disp_uop          (disp_uop),
    .disp_ready        (disp_ready),
    .alloc_valid       (alloc_valid),
    .alloc_port        (alloc_port),
    .alloc_ready       (alloc_ready),
    .alloc_shadow      (alloc_shadow),
    .alloc_uop         (alloc_uop),
    .wake_valid        (wake_valid),
    .wake_tag          (wake_tag),
    .wake_shadow       (wake_shadow),
    .ld_valid          (ld_valid),
    .ld_tag            (ld_tag),
    .ld_cancel         (ld_cancel),
    .cpl_valid         (cpl_valid),
    .cpl_tag           (cpl_tag),
    .credit            (credit),
    .cfg_bank_enable   (bank_enable),
    .cfg_steer_mode    (steer_mode),
    .cfg_wbuf_count    (wbuf_count),
    .cfg_release_count (release_count)
  );

  // BANKS
  logic [BANKS-1:0][1:0]              gnt_valid;
  logic [BANKS-1:0][2*TAG_W-1:0]      gnt_tag;
  logic [BANKS-1:0][3:0]              gnt_shadow;
  logic [BANKS-1:0][1:0]              grant_valid_q;      // cross-bank wakeup register
  logic [BANKS-1:0][2*TAG_W-1:0]      grant_tag_q;
  logic [BANKS-1:0][3:0]              grant_shadow_q;
  logic [BANKS-1:0][WAKE_N-1:0]       bank_wake_valid;
  logic [BANKS-1:0][WAKE_N*TAG_W-1:0] bank_wake_tag;
  logic [BANKS-1:0][2*WAKE_N-1:0]     bank_wake_shadow;
  logic [BANKS-1:0][1:0]              bank_iss_valid;
  logic [BANKS-1:0][2*UOP_W-1:0]      bank_iss_uop;
  logic [BANKS-1:0][2:0]              free_count;
  logic [BANKS:0][3:0]                chain;              // scan chains, north to south

  assign chain[0] = steer_scan_out;

  // WAKEUP SLOTS
  // A bank sees its own grants first, then the other banks in bank order.
  assign wake_valid  = grant_valid_q;
  assign wake_tag    = grant_tag_q;
  assign wake_shadow = grant_shadow_q;

  for (genvar b = 0; b < BANKS; b++) begin : g_wake_slots
    assign bank_wake_valid[b][1:0]  = grant_valid_q[b];
    assign bank_wake_tag[b][15:0]   = grant_tag_q[b];
    assign bank_wake_shadow[b][3:0] = grant_shadow_q[b];

    for (genvar o = 0; o < BANKS - 1; o++) begin : g_other
      localparam int OTHER = o < b ? o : o + 1;
      assign bank_wake_valid[b][2*o+3:2*o+2]   = grant_valid_q[OTHER];
      assign bank_wake_tag[b][16*o+31:16*o+16] = grant_tag_q[OTHER];
      assign bank_wake_shadow[b][4*o+7:4*o+4]  = grant_shadow_q[OTHER];
    end
  end

  // BANK 0
  isq_bank u_bank0 (
    .clk          (clk),
    .rst_n        (core_rst_n_q),
    .scan_en      (scan_en),
    .scan_in      (chain[0]),
    .scan_out     (chain[1]),
    .alloc_valid  (alloc_valid[SLOTS*0 +: SLOTS]),
    .alloc_port   (alloc_port),
    .alloc_ready  (alloc_ready),
    .alloc_shadow (alloc_shadow),
    .alloc_uop    (alloc_uop),
    .gnt_valid    (gnt_valid[0]),
    .gnt_tag      (gnt_tag[0]),
    .gnt_shadow   (gnt_shadow[0]),
    .wake_valid   (bank_wake_valid[0]),
    .wake_tag     (bank_wake_tag[0]),
    .wake_shadow  (bank_wake_shadow[0]),
    .ld_valid     (ld_valid),
    .ld_tag       (ld_tag),
    .ld_cancel    (ld_cancel),
    .cpl_valid    (cpl_valid),
    .cpl_tag      (cpl_tag),
    .iss_valid    (bank_iss_valid[0]),
    .iss_uop      (bank_iss_uop[0]),
    .iss_shadow   (),
    .free_count   (free_count[0])
  );

  isq_top_wake u_wake0 (
    .clk         (clk),
    .rst_n       (core_rst_n_q),
    .gnt_valid   (gnt_valid[0]),
    .gnt_tag     (gnt_tag[0]),
    .gnt_shadow  (gnt_shadow[0]),
    .wake_valid  (grant_valid_q[0]),
    .wake_tag    (grant_tag_q[0]),
    .wake_shadow (grant_shadow_q[0])
  );

  isq_top_credit u_credit0 (
    .clk         (clk),
    .rst_n       (core_rst_n_q),
    .alloc_valid (alloc_valid[SLOTS*0 +: SLOTS]),
    .free_count  (free_count[0]),
    .credit      (credit[CREDIT_W*0 +: CREDIT_W])
  );

  isq_top_issue u_issue0 (
    .clk            (clk),
    .rst_n          (core_rst_n_q),
    .bank_iss_valid (bank_iss_valid[0]),
    .bank_iss_uop   (bank_iss_uop[0]),
    .iss_valid      (iss_valid[2*0 +: 2]),
    .iss_uop        (iss_uop[2*UOP_W*0 +: 2*UOP_W])
  );

  // BANK 1
  isq_bank u_bank1 (
    .clk          (clk),
    .rst_n        (core_rst_n_q),
    .scan_en      (scan_en),
    .scan_in      (chain[1]),
    .scan_out     (chain[2]),
    .alloc_valid  (alloc_valid[SLOTS*1 +: SLOTS]),
    .alloc_port   (alloc_port),
    .alloc_ready  (alloc_ready),
    .alloc_shadow (alloc_shadow),
    .alloc_uop    (alloc_uop),
    .gnt_valid    (gnt_valid[1]),
    .gnt_tag      (gnt_tag[1]),
    .gnt_shadow   (gnt_shadow[1]),
    .wake_valid   (bank_wake_valid[1]),
    .wake_tag     (bank_wake_tag[1]),
    .wake_shadow  (bank_wake_shadow[1]),
    .ld_valid     (ld_valid),
    .ld_tag       (ld_tag),
    .ld_cancel    (ld_cancel),
    .cpl_valid    (cpl_valid),
    .cpl_tag      (cpl_tag),
    .iss_valid    (bank_iss_valid[1]),
    .iss_uop      (bank_iss_uop[1]),
    .iss_shadow   (),
    .free_count   (free_count[1])
  );

  isq_top_wake u_wake1 (
    .clk         (clk),
    .rst_n       (core_rst_n_q),
    .gnt_valid   (gnt_valid[1]),
    .gnt_tag     (gnt_tag[1]),
    .gnt_shadow  (gnt_shadow[1]),
    .wake_valid  (grant_valid_q[1]),
    .wake_tag    (grant_tag_q[1]),
    .wake_shadow (grant_shadow_q[1])
  );

  isq_top_credit u_credit1 (
    .clk         (clk),
    .rst_n       (core_rst_n_q),
    .alloc_valid (alloc_valid[SLOTS*1 +: SLOTS]),
    .free_count  (free_count[1]),
    .credit      (credit[CREDIT_W*1 +: CREDIT_W])
  );

  isq_top_issue u_issue1 (
    .clk            (clk),
    .rst_n          (core_rst_n_q),
    .bank_iss_valid (bank_iss_valid[1]),
    .bank_iss_uop   (bank_iss_uop[1]),
    .iss_valid      (iss_valid[2*1 +: 2]),
    .iss_uop        (iss_uop[2*UOP_W*1 +: 2*UOP_W])
  );

  // BANK 2
  isq_bank u_bank2 (
    .clk          (clk),
    .rst_n        (core_rst_n_q),
    .scan_en      (scan_en),
    .scan_in      (chain[2]),
    .scan_out     (chain[3]),
    .alloc_valid  (alloc_valid[SLOTS*2 +: SLOTS]),
    .alloc_port   (alloc_port),
    .alloc_ready  (alloc_ready),
    .alloc_shadow (alloc_shadow),
    .alloc_uop    (alloc_uop),
    .gnt_valid    (gnt_valid[2]),
    .gnt_tag      (gnt_tag[2]),
    .gnt_shadow   (gnt_shadow[2]),
    .wake_valid   (bank_wake_valid[2]),
    .wake_tag     (bank_wake_tag[2]),
    .wake_shadow  (bank_wake_shadow[2]),
    .ld_valid     (ld_valid),
    .ld_tag       (ld_tag),
    .ld_cancel    (ld_cancel),
    .cpl_valid    (cpl_valid),
    .cpl_tag      (cpl_tag),
    .iss_valid    (bank_iss_valid[2]),
    .iss_uop      (bank_iss_uop[2]),
    .iss_shadow   (),
    .free_count   (free_count[2])
  );

  isq_top_wake u_wake2 (
    .clk         (clk),
    .rst_n       (core_rst_n_q),
    .gnt_valid   (gnt_valid[2]),
    .gnt_tag     (gnt_tag[2]),
    .gnt_shadow  (gnt_shadow[2]),
    .wake_valid  (grant_valid_q[2]),
    .wake_tag    (grant_tag_q[2]),
    .wake_shadow (grant_shadow_q[2])
  );

  isq_top_credit u_credit2 (
    .clk         (clk),
    .rst_n       (core_rst_n_q),
    .alloc_valid (alloc_valid[SLOTS*2 +: SLOTS]),
    .free_count  (free_count[2]),
    .credit      (credit[CREDIT_W*2 +: CREDIT_W])
  );

  isq_top_issue u_issue2 (
    .clk            (clk),
    .rst_n          (core_rst_n_q),
    .bank_iss_valid (bank_iss_valid[2]),
    .bank_iss_uop   (bank_iss_uop[2]),
    .iss_valid      (iss_valid[2*2 +: 2]),
    .iss_uop        (iss_uop[2*UOP_W*2 +: 2*UOP_W])
  );

  // BANK 3
  isq_bank u_bank3 (
    .clk          (clk),
    .rst_n        (core_rst_n_q),
    .scan_en      (scan_en),
    .scan_in      (chain[3]),
    .scan_out     (chain[4]),
    .alloc_valid  (alloc_valid[SLOTS*3 +: SLOTS]),
    .alloc_port   (alloc_port),
    .alloc_ready  (alloc_ready),
    .alloc_shadow (alloc_shadow),
    .alloc_uop    (alloc_uop),
    .gnt_valid    (gnt_valid[3]),
    .gnt_tag      (gnt_tag[3]),
    .gnt_shadow   (gnt_shadow[3]),
    .wake_valid   (bank_wake_valid[3]),
    .wake_tag     (bank_wake_tag[3]),
    .wake_shadow  (bank_wake_shadow[3]),
    .ld_valid     (ld_valid),
    .ld_tag       (ld_tag),
    .ld_cancel    (ld_cancel),
    .cpl_valid    (cpl_valid),
    .cpl_tag      (cpl_tag),
    .iss_valid    (bank_iss_valid[3]),
    .iss_uop      (bank_iss_uop[3]),
    .iss_shadow   (),
    .free_count   (free_count[3])
  );

  isq_top_wake u_wake3 (
    .clk         (clk),
    .rst_n       (core_rst_n_q),
    .gnt_valid   (gnt_valid[3]),
    .gnt_tag     (gnt_tag[3]),
    .gnt_shadow  (gnt_shadow[3]),
    .wake_valid  (grant_valid_q[3]),
    .wake_tag    (grant_tag_q[3]),
    .wake_shadow (grant_shadow_q[3])
  );

  isq_top_credit u_credit3 (
    .clk         (clk),
    .rst_n       (core_rst_n_q),
    .alloc_valid (alloc_valid[SLOTS*3 +: SLOTS]),
    .free_count  (free_count[3]),
    .credit      (credit[CREDIT_W*3 +: CREDIT_W])
  );

  isq_top_issue u_issue3 (
    .clk            (clk),
    .rst_n          (core_rst_n_q),
    .bank_iss_valid (bank_iss_valid[3]),
    .bank_iss_uop   (bank_iss_uop[3]),
    .iss_valid      (iss_valid[2*3 +: 2]),
    .iss_uop        (iss_uop[2*UOP_W*3 +: 2*UOP_W])
  );

  // The pipes would see a cancel only after the micro-op, so the issue shadow is
  // never driven and the banks' own iss_shadow outputs stay open.
  assign iss_shadow = '0;

  // SCAN
  // Chain 4 on cfg_clk and the top's own flops are stitched in after synthesis.
  assign scan_out[3:0] = chain[BANKS];
  assign scan_out[4]   = 1'b0;

  // REGISTER PORT
  logic        access_req;
  logic        access_we;
  logic [2:0]  access_addr;
  logic [4:0]  access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;

  isq_regport_cfg u_regport_cfg (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_sync_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .core_rst_n   (core_rst_n_q),
    .access_req   (access_req),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_ack   (access_ack),
    .access_rdata (access_rdata)
  );

  isq_regport_core u_regport_core (
    .clk           (clk),
    .rst_n         (core_rst_n_q),
    .access_req    (access_req),
    .access_we     (access_we),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_ack    (access_ack),
    .access_rdata  (access_rdata),
    .iss_valid     (iss_valid),
    .disp_valid    (disp_valid),
    .disp_ready    (disp_ready),
    .release_count (release_count),
    .credit        (credit),
    .wbuf_count    (wbuf_count),
    .bank_enable   (bank_enable),
    .steer_mode    (steer_mode)
  );

endmodule
