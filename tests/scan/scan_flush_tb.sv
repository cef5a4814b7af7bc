`timescale 1ns/1ps

module scan_flush_tb;

  parameter int CHAINS = 4;

  localparam int  MAX_SHIFTS = 16384;
  localparam int  TAIL       = 48;     // shifts past the longest chain
  localparam int  MARK_AT    = 8;
  localparam real HALF_NS    = 5.0;    // shift clock of 100 MHz

  logic              clk;
  logic              cfg_clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Every functional input is left open, since scan_en selects the scan input of every flop.
`ifdef WITH_CFG_CLK
  `DUT dut (.clk(clk), .cfg_clk(cfg_clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));
`else
  `DUT dut (.clk(clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));
`endif

  // CLOCKS
  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(HALF_NS);
      clk = ~clk;
      cfg_clk = ~cfg_clk;
    end
  end

  // PATTERN
  // 0011 repeated, with a run of five ones that the repetition never holds, shifted by chain.
  function automatic logic pattern(input int chain, input int shift);
    logic [5:0] marker;
    marker = 6'b011111;
    if (shift >= MARK_AT && shift < MARK_AT + 6) return marker[shift - MARK_AT];
    return (((shift + chain) % 4) >= 2);
  endfunction

  int  length[CHAINS];
  bit  invert[CHAINS];
  logic seen[CHAINS][MAX_SHIFTS];
  int  errors;

  initial begin
    int shifts;
    int first_known;
    int mismatches;
    scan_en = 1'b1;
    scan_in = 'x;
    shifts = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) fail($sformatf("no length for chain %0d", k));
      if (!$value$plusargs($sformatf("invert%0d=%%d", k), invert[k])) fail($sformatf("no inversion for chain %0d", k));
      if (length[k] + TAIL > shifts) shifts = length[k] + TAIL;
    end
    if (shifts > MAX_SHIFTS) fail("chain longer than the bench holds");

    // SHIFT
    // The output is sampled before each new bit is applied, so sample t holds the bit that
    // went in at shift t - length.
    for (int t = 0; t < shifts; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][t] = scan_out[k];
        scan_in[k] = pattern(k, t);
      end
    end

    // COMPARE
    for (int k = 0; k < CHAINS; k++) begin
      first_known = -1;
      mismatches = 0;
      for (int t = 0; t < shifts; t++) begin
        if (first_known < 0 && !$isunknown(seen[k][t])) first_known = t;
        if (t >= length[k] && seen[k][t] !== (pattern(k, t - length[k]) ^ invert[k])) mismatches++;
      end
      if (first_known < 0) begin
        $display("SCAN chain %0d: FAIL, output never known in %0d shifts, netlist length %0d",
                 k, shifts, length[k]);
        errors++;
      end else if (first_known != length[k] || mismatches != 0) begin
        $display("SCAN chain %0d: FAIL, first known output after %0d shifts, netlist length %0d, %0d mismatches",
                 k, first_known, length[k], mismatches);
        errors++;
      end else begin
        $display("SCAN chain %0d: %0d flops, %0s, pattern and marker out after exactly %0d shifts",
                 k, length[k], invert[k] ? "inverted" : "not inverted", length[k]);
      end
    end
    if (errors != 0) fail($sformatf("%0d chains wrong", errors));
    $display("SCAN PASS");
    $finish;
  end

  initial begin
    #(2.0 * HALF_NS * (MAX_SHIFTS + 100));
    fail("time-out");
  end

  task automatic fail(input string why);
    $display("SCAN FAIL %s", why);
    $error("scan flush failed");
    $finish;
  endtask

endmodule
