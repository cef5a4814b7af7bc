`timescale 1ns/1ps

module reset_x_top_tb;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic [3:0]   disp_valid;
  logic [319:0] disp_uop;
  logic         disp_ready;
  logic [1:0]   ld_valid;
  logic [15:0]  ld_tag;
  logic         ld_cancel;
  logic [1:0]   cpl_valid;
  logic [15:0]  cpl_tag;
  logic [7:0]   iss_valid;
  logic [639:0] iss_uop;
  logic [15:0]  iss_shadow;
  logic         reg_req;
  logic         reg_we;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [4:0]   scan_in;
  logic [4:0]   scan_out;

  isq_top dut (.*);

  localparam int  CORE_RESET_CYCLES = 32;
  localparam int  CFG_RESET_CYCLES  = 4;
  localparam int  GROUPS            = 40;
  localparam int  DRAIN_CYCLES      = 600;
  localparam real WATCHDOG_NS       = 20_000.0;

  // The reset reaches the partitions' output registers at the fourth clk edge and the
  // register port's at the third cfg_clk edge, so both are judged from a little later.
  localparam int  CORE_CHECK_FROM   = 8;
  localparam int  CFG_CHECK_FROM    = 4;

  // CLOCKS
  // Every other input stays unknown until its domain's reset ends, and scan_en is held at 0
  // because it is the mode pin (functional mode).
  initial begin
    clk = 1'b0;
    forever begin
      #0.556 clk = 1'b1;
      #0.555 clk = 1'b0;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #3.173;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  initial begin
    scan_en = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
  end

  // CHECKS
  int core_cycle;
  int cfg_cycle;
  int unknown_count;
  int scan_out_unknown;
  realtime scan_out_first;
  int dispatched;
  int issued;

  always @(negedge clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle >= CORE_CHECK_FROM) begin
      if ($isunknown(disp_ready)) report_unknown("disp_ready", disp_ready);
      if ($isunknown(iss_valid)) report_unknown("iss_valid", iss_valid);
      if ($isunknown(iss_shadow)) report_unknown("iss_shadow", iss_shadow);
      if ($isunknown(scan_out[3:0])) note_scan_out();
    end
    if (!$isunknown(iss_valid)) issued <= issued + $countones(iss_valid);
  end

  always @(negedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
    if (cfg_cycle >= CFG_CHECK_FROM) begin
      if ($isunknown(reg_ack)) report_unknown("reg_ack", reg_ack);
      if ($isunknown(scan_out[4])) note_scan_out();
    end
  end

  function automatic void report_unknown(input string name, input logic [15:0] value);
    unknown_count++;
    if (unknown_count <= 20) begin
      $display("RESET_X unknown %s = %b at %0t ps (clk cycle %0d)", name, value, $realtime, core_cycle);
    end
  endfunction

  // A chain ends on whatever flop the stitching put last, often a data register, so an
  // unknown scan_out in functional mode is reported but does not fail.
  function automatic void note_scan_out();
    if (scan_out_unknown == 0) scan_out_first = $realtime;
    scan_out_unknown++;
  endfunction

  // MICRO-OPS
  // Only the fields that steering and the banks read are known. The payload stays unknown,
  // and so does every slot that is not valid.
  function automatic logic [79:0] make_uop(input int n);
    logic [79:0] uop;
    logic [7:0]  src0;
    logic [7:0]  src1;
    logic        src0_valid;
    logic        src1_valid;
    uop = 'x;
    src0 = 8'(n - 1);
    src1 = 8'(n - 5);
    src0_valid = 1'b0;
    src1_valid = 1'b0;
    case (n % 6)
      1: src0_valid = n >= 1;
      2: begin
        src0 = 8'(n - 5);
        src1 = 8'(n - 9);
        src0_valid = n >= 5;
        src1_valid = n >= 9;
      end
      3: begin
        src0 = 8'(n - 3);
        src1 = 8'(n - 3);
        src0_valid = n >= 3;
        src1_valid = n >= 3;
      end
      4: begin
        src1 = 8'(n - 2);
        src1_valid = n >= 2;
      end
      5: begin
        src0 = 8'd200;
        src1 = 8'd201;
        src0_valid = 1'b1;
        src1_valid = 1'b1;
      end
      default: ;
    endcase
    uop[7:0] = 8'(n);
    uop[15:8] = src0;
    uop[23:16] = src1;
    uop[24] = 1'b1;
    uop[25] = src0_valid;
    uop[26] = src1_valid;
    uop[27] = (n % 3) != 2;
    uop[29:28] = 2'(n % 4);
    return uop;
  endfunction

  // DISPATCH AND WAKEUP
  task automatic idle_core_inputs();
    disp_valid = '0;
    disp_uop = 'x;
    ld_valid = '0;
    ld_tag = 'x;
    ld_cancel = 1'b0;
    cpl_valid = '0;
    cpl_tag = 'x;
  endtask

  task automatic send_group(input int g);
    logic [3:0] valid;
    int wait_cycles;
    valid = (g % 5 == 3) ? 4'b0101 : 4'b1111;
    disp_valid = valid;
    disp_uop = 'x;
    for (int k = 0; k < 4; k++) begin
      if (valid[k]) disp_uop[80*k +: 80] = make_uop(4 * g + k);
    end
    if (g % 4 == 1) begin
      ld_valid = 2'b01;
      ld_tag = {8'hxx, 8'(210 + g)};
    end else begin
      ld_valid = '0;
      ld_tag = 'x;
    end
    wait_cycles = 0;
    while (disp_ready !== 1'b1) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 200) fail($sformatf("group %0d not accepted in 200 cycles", g));
    end
    dispatched += $countones(valid);
    @(negedge clk);
  endtask

  // Every destination is completed at the end, so the micro-ops that wait on a
  // multi-cycle producer can leave.
  task automatic complete_all(input int tags);
    for (int t = 0; t < tags; t += 2) begin
      cpl_valid = 2'b11;
      cpl_tag = {8'(t + 1), 8'(t)};
      @(negedge clk);
    end
    cpl_valid = '0;
    cpl_tag = 'x;
  endtask

  // REGISTER PORT
  task automatic register_access(input logic we, input logic [5:0] addr, input logic [31:0] data);
    int wait_cycles;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = we ? data : 'x;
    reg_req = 1'b1;
    wait_cycles = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      wait_cycles++;
      if (wait_cycles > 100) fail($sformatf("no reg_ack for address %0h", addr));
    end
    reg_req = 1'b0;
    reg_we = 'x;
    reg_addr = 'x;
    reg_wdata = 'x;
    wait_cycles = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge cfg_clk);
      wait_cycles++;
      if (wait_cycles > 100) fail($sformatf("reg_ack held for address %0h", addr));
    end
  endtask

  initial begin
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    reg_req = 1'b0;
    register_access(1'b0, 6'h01, 'x);
    register_access(1'b1, 6'h00, 32'h0000_000f);
    register_access(1'b0, 6'h00, 'x);
    register_access(1'b0, 6'h3f, 'x);
    forever begin
      repeat (20) @(negedge cfg_clk);
      register_access(1'b0, 6'h02, 'x);
    end
  end

  // SEQUENCE
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    idle_core_inputs();
    for (int g = 0; g < GROUPS; g++) send_group(g);
    idle_core_inputs();
    repeat (10) @(negedge clk);
    complete_all(4 * GROUPS);
    for (int n = 0; n < DRAIN_CYCLES && issued < dispatched; n++) @(negedge clk);
    repeat (20) @(negedge clk);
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
    $display("RESET_X dispatched %0d issued %0d in %0d clk cycles", dispatched, issued, core_cycle);
    if (scan_out_unknown != 0) begin
      $display("RESET_X note scan_out unknown in %0d checks, first at %0t ps", scan_out_unknown, scan_out_first);
    end else begin
      $display("RESET_X scan_out known in every check");
    end
    if (unknown_count != 0) fail("control outputs unknown after reset");
    if (dispatched == 0 || issued != dispatched) fail("not every dispatched micro-op issued");
    $display("RESET_X PASS");
    $finish;
  endtask

endmodule
