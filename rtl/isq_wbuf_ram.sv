// One SRAM bank of the waiting buffer, two 32x46 macros side by side, with gated clocks.
module isq_wbuf_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [91:0] rdata,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [91:0] wdata
);

  // CLOCK GATES
  // Each macro pair draws clock power only in the cycles that it reads or writes.
  logic rclk;
  logic wclk;

  isq_clock_gate u_rgate (
    .clk       (clk),
    .enable    (ren),
    .scan_en   (scan_en),
    .gated_clk (rclk)
  );

  isq_clock_gate u_wgate (
    .clk       (clk),
    .enable    (wen),
    .scan_en   (scan_en),
    .gated_clk (wclk)
  );

  // Whole words are always written, so the bit mask is tied high.
  fakeregfile_32x46 u_low (
    .rdata_out (rdata[45:0]),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .wdata_in  (wdata[45:0]),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wmask_in  ({46{1'b1}}),
    .rclk      (rclk),
    .wclk      (wclk)
  );

  fakeregfile_32x46 u_high (
    .rdata_out (rdata[91:46]),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .wdata_in  (wdata[91:46]),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wmask_in  ({46{1'b1}}),
    .rclk      (rclk),
    .wclk      (wclk)
  );

endmodule
