// One SRAM bank of the waiting buffer, two 32x46 macros side by side.
module isq_wbuf_ram (
  input  logic        clk,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [91:0] rdata,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [91:0] wdata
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
    .rclk      (clk),
    .wclk      (clk)
  );

  fakeregfile_32x46 u_high (
    .rdata_out (rdata[91:46]),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .wdata_in  (wdata[91:46]),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
