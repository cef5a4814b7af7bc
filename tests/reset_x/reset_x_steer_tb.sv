`timescale 1ns/1ps

module reset_x_steer_tb;

  import isq_pkg::ENTRIES;

  // PORTS
  logic           clk;
  logic           rst_n;
  logic           scan_en;
  logic [3:0]     scan_in;
  logic [3:0]     scan_out;
  logic [3:0]     disp_valid;
  logic [319:0]   disp_uop;
  logic           disp_ready;
  logic [23:0]    alloc_valid;
  logic [5:0]     alloc_port;
  logic [11:0]    alloc_ready;
  logic [23:0]    alloc_shadow;
  logic [479:0]   alloc_uop;
  logic [7:0]     wake_valid;
  logic [63:0]    wake_tag;
  logic [15:0]    wake_shadow;
  logic [1:0]     ld_valid;
  logic [15:0]    ld_tag;
  logic           ld_cancel;
  logic [1:0]     cpl_valid;
  logic [15:0]    cpl_tag;
  logic [19:0]    credit;
  logic [3:0]     cfg_bank_enable;
  logic           cfg_steer_mode;
  logic [7:0]     cfg_wbuf_count;
  logic [1:0]     cfg_release_count;

  isq_steer dut (.*);

  localparam int  RESET_CYCLES = 32;
  localparam int  GROUPS       = 40;
  localparam int  DRAIN_CYCLES = 600;
  localparam int  BANK_DELAY   = 6;    // cycles from allocation to the bank's free
  localparam real WATCHDOG_NS  = 20_000.0;
  localparam int  CHECK_FROM   = 4;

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
  int dispatched;
  int placed;
  int wbuf_peak;

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= CHECK_FROM) begin
      if ($isunknown(disp_ready)) report_unknown("disp_ready", disp_ready);
      if ($isunknown(alloc_valid)) report_unknown("alloc_valid", alloc_valid);
      if ($isunknown(cfg_wbuf_count)) report_unknown("cfg_wbuf_count", cfg_wbuf_count);
      if ($isunknown(cfg_release_count)) report_unknown("cfg_release_count", cfg_release_count);
      if ($isunknown(alloc_shadow)) report_unknown("alloc_shadow", alloc_shadow);
      if ($isunknown(scan_out)) note_scan_out();
    end
    if (!$isunknown(alloc_valid)) placed <= placed + $countones(alloc_valid);
    if (!$isunknown(cfg_wbuf_count) && cfg_wbuf_count > wbuf_peak) wbuf_peak <= cfg_wbuf_count;
  end

  function automatic void report_unknown(input string name, input logic [23:0] value);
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

  // BANKS
  // Each bank's credit follows the top's counter, and every micro-op placed in a bank is
  // freed a fixed time later.
  int bank_credit[4];
  int free_pipe[BANK_DELAY][4];

  task automatic update_credit();
    for (int b = 0; b < 4; b++) begin
      bank_credit[b] += free_pipe[BANK_DELAY-1][b];
      for (int d = BANK_DELAY - 1; d > 0; d--) free_pipe[d][b] = free_pipe[d-1][b];
      free_pipe[0][b] = $countones(alloc_valid[6*b +: 6]);
      bank_credit[b] -= free_pipe[0][b];
      credit[5*b +: 5] = 5'(bank_credit[b]);
    end
  endtask

  // MICRO-OPS
  function automatic logic [79:0] make_uop(input int n);
    logic [79:0] uop;
    uop = 'x;
    uop[7:0] = 8'(n);
    uop[15:8] = 8'(n - 5);
    uop[23:16] = (n % 6 == 3) ? 8'(n - 5) : 8'(n - 9);
    uop[24] = 1'b1;
    uop[25] = (n % 3 != 0) && n >= 5;
    uop[26] = (n % 3 == 2) && n >= 9;
    uop[27] = (n % 3) != 2;
    uop[29:28] = 2'(n % 4);
    return uop;
  endfunction

  // SEQUENCE
  initial begin
    int g;
    int step;
    logic [3:0] valid;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;

    for (int b = 0; b < 4; b++) begin
      bank_credit[b] = ENTRIES;
      credit[5*b +: 5] = 5'(ENTRIES);
      for (int d = 0; d < BANK_DELAY; d++) free_pipe[d][b] = 0;
    end
    cfg_bank_enable = 4'hf;
    cfg_steer_mode = 1'b0;
    disp_valid = '0;
    disp_uop = 'x;
    ld_valid = '0;
    ld_tag = 'x;
    ld_cancel = 1'b0;
    cpl_valid = '0;
    cpl_tag = 'x;
    wake_valid = '0;
    wake_tag = 'x;
    wake_shadow = '0;
    @(negedge clk);

    g = 0;
    step = 0;
    while (step < GROUPS + DRAIN_CYCLES) begin
      update_credit();
      if (g < GROUPS) begin
        valid = (g % 5 == 3) ? 4'b0110 : 4'b1111;
        disp_valid = valid;
        disp_uop = 'x;
        for (int k = 0; k < 4; k++) begin
          if (valid[k]) disp_uop[80*k +: 80] = make_uop(4 * g + k);
        end
      end else begin
        disp_valid = '0;
        disp_uop = 'x;
      end
      if (disp_ready === 1'b1 && disp_valid != 0) begin
        dispatched += $countones(disp_valid);
        g++;
      end

      // Registered grants, load tags and a sweep of completion tags over every destination
      wake_valid = (step % 2 == 0) ? 8'b0000_0101 : 8'b0000_0000;
      wake_tag = 'x;
      wake_tag[7:0] = 8'(step % 64);
      wake_tag[23:16] = 8'(200 + step % 8);
      ld_valid = (step % 5 == 0) ? 2'b01 : 2'b00;
      ld_tag = {8'hxx, 8'(210 + step % 8)};
      cpl_valid = 2'b10;
      cpl_tag = {8'(step % (4 * GROUPS)), 8'hxx};

      step++;
      @(negedge clk);
      if (g == GROUPS && placed == dispatched && cfg_wbuf_count === 8'd0) break;
    end
    disp_valid = '0;
    cpl_valid = '0;
    wake_valid = '0;
    ld_valid = '0;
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
    $display("RESET_X dispatched %0d placed %0d in %0d clk cycles, waiting buffer peak %0d",
             dispatched, placed, cycle, wbuf_peak);
    if (scan_out_unknown != 0) begin
      $display("RESET_X note scan_out unknown in %0d checks, first at %0t ps", scan_out_unknown, scan_out_first);
    end else begin
      $display("RESET_X scan_out known in every check");
    end
    if (unknown_count != 0) fail("control outputs unknown after reset");
    if (dispatched == 0 || placed != dispatched) fail("not every dispatched micro-op was placed");
    $display("RESET_X PASS");
    $finish;
  endtask

endmodule
