`timescale 1ns/1ps

module reset_x_bank_tb;

  import isq_pkg::ENTRIES;

  // PORTS
  logic           clk;
  logic           rst_n;
  logic           scan_en;
  logic [3:0]     scan_in;
  logic [3:0]     scan_out;
  logic [5:0]     alloc_valid;
  logic [5:0]     alloc_port;
  logic [11:0]    alloc_ready;
  logic [23:0]    alloc_shadow;
  logic [479:0]   alloc_uop;
  logic [1:0]     gnt_valid;
  logic [15:0]    gnt_tag;
  logic [3:0]     gnt_shadow;
  logic [7:0]     wake_valid;
  logic [63:0]    wake_tag;
  logic [15:0]    wake_shadow;
  logic [1:0]     ld_valid;
  logic [15:0]    ld_tag;
  logic           ld_cancel;
  logic [1:0]     cpl_valid;
  logic [15:0]    cpl_tag;
  logic [1:0]     iss_valid;
  logic [159:0]   iss_uop;
  logic [3:0]     iss_shadow;
  logic [2:0]     free_count;

  isq_bank dut (.*);

  localparam int  RESET_CYCLES   = 32;
  localparam int  UOPS           = 90;
  localparam int  DRAIN_CYCLES   = 400;
  localparam real WATCHDOG_NS    = 10_000.0;

  // The partition registers its reset once, so its output registers are reset from the
  // second edge on.
  localparam int  CHECK_FROM     = 4;

  // CLOCK AND RESET
  // scan_en is the mode pin and is held at 0. The partition's reset comes from a register
  // at the top, so it changes just after an edge.
  initial begin
    clk = 1'b0;
    forever begin
      #0.556 clk = 1'b1;
      #0.555 clk = 1'b0;
    end
  end

  initial begin
    scan_en = 1'b0;
    rst_n = 1'b0;
  end

  // CHECKS
  int cycle;
  int unknown_count;
  int scan_out_unknown;
  realtime scan_out_first;
  int allocated;
  int issued;
  int credit;

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= CHECK_FROM) begin
      if ($isunknown(gnt_valid)) report_unknown("gnt_valid", gnt_valid);
      if ($isunknown(iss_valid)) report_unknown("iss_valid", iss_valid);
      if ($isunknown(free_count)) report_unknown("free_count", free_count);
      if ($isunknown(gnt_shadow)) report_unknown("gnt_shadow", gnt_shadow);
      if ($isunknown(iss_shadow)) report_unknown("iss_shadow", iss_shadow);
      if ($isunknown(scan_out)) note_scan_out();
    end
    if (!$isunknown(iss_valid)) issued <= issued + $countones(iss_valid);
  end

  function automatic void report_unknown(input string name, input logic [3:0] value);
    unknown_count++;
    if (unknown_count <= 20) begin
      $display("RESET_X unknown %s = %b at %0t ps (clk cycle %0d)", name, value, $realtime, cycle);
    end
  endfunction

  // A chain ends on whatever flop the stitching put last, often a data register, so an
  // unknown scan_out in functional mode is reported but does not fail.
  function automatic void note_scan_out();
    if (scan_out_unknown == 0) scan_out_first = $realtime;
    scan_out_unknown++;
  endfunction

  // MICRO-OPS
  // Known control fields, unknown payload and unknown unused slots.
  function automatic logic [79:0] make_uop(input int n);
    logic [79:0] uop;
    uop = 'x;
    uop[7:0] = 8'(n);
    uop[15:8] = 8'(n - 1);
    uop[23:16] = 8'(n - 3);
    uop[24] = 1'b1;
    uop[25] = (n % 4 == 1) && n >= 1;
    uop[26] = (n % 4 == 3) && n >= 3;
    uop[27] = (n % 5) != 4;
    uop[29:28] = (n % 2 == 0) ? 2'b01 : 2'b10;
    return uop;
  endfunction

  // The own grants come back one cycle later in wake slots 0 and 1, as the top's cross-bank
  // register returns them. The other banks' slots carry a fixed tag pattern.
  task automatic drive_wakeup(input int step, input logic [1:0] own_valid, input logic [15:0] own_tag);
    wake_valid = {6'(step % 3 == 0 ? 6'b000101 : 6'b000000), own_valid};
    wake_tag = 'x;
    wake_tag[15:0] = own_tag;
    wake_tag[23:16] = 8'(220 + step % 16);
    wake_tag[39:32] = 8'(240 + step % 8);
    wake_shadow = '0;
    ld_valid = (step % 7 == 0) ? 2'b10 : 2'b00;
    ld_tag = {8'(230 + step % 4), 8'hxx};
  endtask

  // SEQUENCE
  logic [1:0]  own_valid;
  logic [15:0] own_tag;

  initial begin
    int n;
    int step;
    int slot;
    logic [5:0] valid;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;
    @(negedge clk);

    // The partition leaves reset one edge after its pin, so the bus stays idle until then.
    alloc_valid = '0;
    wake_valid = '0;
    ld_valid = '0;
    ld_cancel = 1'b0;
    cpl_valid = '0;
    repeat (2) @(negedge clk);

    credit = ENTRIES;
    n = 0;
    step = 0;
    own_valid = '0;
    own_tag = 'x;
    ld_cancel = 1'b0;
    cpl_valid = '0;
    cpl_tag = 'x;
    while (step < UOPS + DRAIN_CYCLES) begin
      credit += free_count;
      valid = '0;
      alloc_port = 'x;
      alloc_ready = 'x;
      alloc_shadow = 'x;
      alloc_uop = 'x;
      for (int k = 0; k < 2; k++) begin
        slot = 2 * (step % 3) + k;
        if (n < UOPS && credit > 0 && (step % 4 != 3)) begin
          valid[slot] = 1'b1;
          alloc_uop[80*slot +: 80] = make_uop(n);
          alloc_port[slot] = n % 2;
          alloc_ready[2*slot +: 2] = ~alloc_uop[80*slot+25 +: 2];
          alloc_shadow[4*slot +: 4] = 4'b0000;
          credit--;
          n++;
        end
      end
      alloc_valid = valid;
      drive_wakeup(step, own_valid, own_tag);

      // Completion tags sweep every destination, so the multi-cycle producers' dependents leave.
      cpl_valid = 2'b01;
      cpl_tag = {8'hxx, 8'(step % UOPS)};

      own_valid = gnt_valid;
      own_tag = gnt_tag;
      allocated = n;
      step++;
      @(negedge clk);
      if (n == UOPS && issued == allocated) break;
    end
    alloc_valid = '0;
    cpl_valid = '0;
    repeat (10) @(negedge clk);
    conclude();
  end

  initial begin
    #(WATCHDOG_NS);
    fail("time-out");
  end

  task automatic fail(input string why);
    $display("RESET_X FAIL %s, %0d unknown control outputs", why, unknown_count);
    $error("reset check failed");
    $finish;
  endtask

  task automatic conclude();
    $display("RESET_X allocated %0d issued %0d in %0d clk cycles", allocated, issued, cycle);
    if (scan_out_unknown != 0) begin
      $display("RESET_X note scan_out unknown in %0d checks, first at %0t ps", scan_out_unknown, scan_out_first);
    end else begin
      $display("RESET_X scan_out known in every check");
    end
    if (unknown_count != 0) fail("control outputs unknown after reset");
    if (allocated == 0 || issued != allocated) fail("not every allocated micro-op issued");
    $display("RESET_X PASS");
    $finish;
  endtask

endmodule
