// Cycle-by-cycle comparison of the issue-queue bank against the m1 bank, over random traffic and directed cases.
module bank_compare_tb;
  import isq_pkg::*;

  localparam int CYCLES_DEFAULT = 100000;
  localparam int REF_ENTRIES    = ref_pkg::ENTRIES;
  localparam int SNOOPS         = 2 + WAKE_N + 4 + WAKE_N + 4;
  localparam int SERIAL_LSB     = 56;
  localparam int LOAD_BIT       = 30;   // payload bit: the micro-op is a load

  // PHASES OF RANDOM TRAFFIC
  localparam int CHAIN  = 0;   // single-cycle chains, few other wakeups
  localparam int LOADS  = 1;   // loads, cancels and shadows
  localparam int FULL   = 2;   // bank held full
  localparam int SPARSE = 3;   // few writes, wide tag pool
  localparam int MIXED  = 4;   // every rate drawn at random
  localparam int PHASES = 5;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [3:0] scan_in;

  // DISPATCH BUS AND WAKEUP INPUTS
  logic [SLOTS-1:0]         alloc_valid;
  logic [SLOTS-1:0]         alloc_port;
  logic [2*SLOTS-1:0]       alloc_ready;
  logic [4*SLOTS-1:0]       alloc_shadow;
  logic [SLOTS*UOP_W-1:0]   alloc_uop;
  logic [WAKE_N-1:0]        wake_valid;
  logic [WAKE_N*TAG_W-1:0]  wake_tag;
  logic [2*WAKE_N-1:0]      wake_shadow;
  logic [5:0]               other_valid;   // other banks' registered grants, slots 2 to 7
  logic [6*TAG_W-1:0]       other_tag;
  logic [11:0]              other_shadow;
  logic [1:0]               ld_valid;
  logic [2*TAG_W-1:0]       ld_tag;
  logic                     ld_cancel;
  logic [1:0]               cpl_valid;
  logic [2*TAG_W-1:0]       cpl_tag;

  // OUTPUTS
  logic [1:0]               ref_gnt_valid;
  logic [2*TAG_W-1:0]       ref_gnt_tag;
  logic [3:0]               ref_gnt_shadow;
  logic [1:0]               ref_iss_valid;
  logic [2*UOP_W-1:0]       ref_iss_uop;
  logic [3:0]               ref_iss_shadow;
  logic [2:0]               ref_free_count;
  logic [3:0]               ref_scan_out;
  logic [1:0]               dut_gnt_valid;
  logic [2*TAG_W-1:0]       dut_gnt_tag;
  logic [3:0]               dut_gnt_shadow;
  logic [1:0]               dut_iss_valid;
  logic [2*UOP_W-1:0]       dut_iss_uop;
  logic [3:0]               dut_iss_shadow;
  logic [2:0]               dut_free_count;
  logic [3:0]               dut_scan_out;

  // DESIGNS
  ref_bank u_ref (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (ref_scan_out),
    .alloc_valid  (alloc_valid),
    .alloc_port   (alloc_port),
    .alloc_ready  (alloc_ready),
    .alloc_shadow (alloc_shadow),
    .alloc_uop    (alloc_uop),
    .gnt_valid    (ref_gnt_valid),
    .gnt_tag      (ref_gnt_tag),
    .gnt_shadow   (ref_gnt_shadow),
    .wake_valid   (wake_valid),
    .wake_tag     (wake_tag),
    .wake_shadow  (wake_shadow),
    .ld_valid     (ld_valid),
    .ld_tag       (ld_tag),
    .ld_cancel    (ld_cancel),
    .cpl_valid    (cpl_valid),
    .cpl_tag      (cpl_tag),
    .iss_valid    (ref_iss_valid),
    .iss_uop      (ref_iss_uop),
    .iss_shadow   (ref_iss_shadow),
    .free_count   (ref_free_count)
  );

  isq_bank u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (dut_scan_out),
    .alloc_valid  (alloc_valid),
    .alloc_port   (alloc_port),
    .alloc_ready  (alloc_ready),
    .alloc_shadow (alloc_shadow),
    .alloc_uop    (alloc_uop),
    .gnt_valid    (dut_gnt_valid),
    .gnt_tag      (dut_gnt_tag),
    .gnt_shadow   (dut_gnt_shadow),
    .wake_valid   (wake_valid),
    .wake_tag     (wake_tag),
    .wake_shadow  (wake_shadow),
    .ld_valid     (ld_valid),
    .ld_tag       (ld_tag),
    .ld_cancel    (ld_cancel),
    .cpl_valid    (cpl_valid),
    .cpl_tag      (cpl_tag),
    .iss_valid    (dut_iss_valid),
    .iss_uop      (dut_iss_uop),
    .iss_shadow   (dut_iss_shadow),
    .free_count   (dut_free_count)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // TOP-LEVEL REGISTERS AROUND THE BANK
  // The own-grant wakeup register, credit counter and cancel register behave as the top's,
  // fed from the reference bank, so both banks see one input sequence.
  logic [1:0]         own_valid;
  logic [2*TAG_W-1:0] own_tag;
  logic [3:0]         own_shadow;
  logic [4:0]         credit;
  logic               cancel_q;
  logic [2:0]         alloc_count;

  always_comb begin
    alloc_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      alloc_count = alloc_count + 3'(alloc_valid[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid  <= '0;
      own_tag    <= '0;
      own_shadow <= '0;
      credit     <= 5'(REF_ENTRIES);
      cancel_q   <= 1'b0;
    end else begin
      own_valid  <= ref_gnt_valid & ~{ref_gnt_shadow[3] & ld_cancel, ref_gnt_shadow[1] & ld_cancel};
      own_tag    <= ref_gnt_tag;
      own_shadow <= {ref_gnt_shadow[2], 1'b0, ref_gnt_shadow[0], 1'b0};
      credit     <= credit - 5'(alloc_count) + 5'(ref_free_count);
      cancel_q   <= ld_cancel;
    end
  end

  assign wake_valid  = {other_valid, own_valid};
  assign wake_tag    = {other_tag, own_tag};
  assign wake_shadow = {other_shadow, own_shadow};

  // REFERENCE STATE FOR COVERAGE
  logic [REF_ENTRIES-1:0][1:0] peek_ready;
  logic [REF_ENTRIES-1:0][1:0] peek_own_hit;
  logic [REF_ENTRIES-1:0][1:0] peek_other_hit;
  logic [REF_ENTRIES-1:0][1:0] peek_keep;
  logic [REF_ENTRIES-1:0][1:0] peek_kill;
  logic [REF_ENTRIES-1:0]      peek_issued;
  logic [REF_ENTRIES-1:0]      peek_cancelled;
  logic [REF_ENTRIES-1:0][1:0] peek_own_shadow;   // an own-grant match passes a shadow on
  logic [1:0][SNOOPS-1:0]      peek_first_equal;
  logic [1:0][SNOOPS-1:0]      peek_second_equal;

  for (genvar k = 0; k < REF_ENTRIES; k++) begin : g_peek
    assign peek_ready[k]     = u_ref.g_entry[k].ready;
    assign peek_own_hit[k]   = u_ref.g_entry[k].u_entry.own_hit;
    assign peek_other_hit[k] = u_ref.g_entry[k].u_entry.grant_hit | u_ref.g_entry[k].u_entry.ld_hit |
                               u_ref.g_entry[k].u_entry.cpl_hit;
    assign peek_keep[k]      = u_ref.g_entry[k].u_entry.keep;
    assign peek_kill[k]      = u_ref.g_entry[k].u_entry.kill;
    assign peek_issued[k]    = u_ref.g_entry[k].u_entry.issued;
    assign peek_cancelled[k] = u_ref.g_entry[k].u_entry.cancelled;
    for (genvar s = 0; s < 2; s++) begin : g_source
      assign peek_own_shadow[k][s] = |u_ref.g_entry[k].u_entry.hit_mask[s][2:1];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_peek_snoop
    assign peek_first_equal[s]  = u_ref.u_alloc.g_source[s].first_equal;
    assign peek_second_equal[s] = u_ref.u_alloc.g_source[s].second_equal;
  end

  // BENCH STATE
  string  test;
  int     seed;
  int     cycles;
  int     cycle;
  logic   trace;
  int     serial;
  logic   rst_prev;

  int     write_cycle [REF_ENTRIES];
  int     free_cycle [REF_ENTRIES];
  logic [REF_ENTRIES-1:0] was_valid;
  logic [REF_ENTRIES-1:0] stale [REF_ENTRIES][2];   // entries that held a micro-op naming the source
  logic   ld_seen   [8];              // load valid in cycle c, at c % 8
  logic [2*TAG_W-1:0] ld_seen_tag [8];
  logic [1:0]         ld_seen_valid [8];

  typedef struct {
    int          due;
    logic [7:0]  tag;
  } wake_t;

  wake_t  load_queue [$];   // load tags still to be sent, resends first
  wake_t  done_queue [$];   // completion tags still to be sent

  int     issues [int][$];  // issue cycles by serial
  int     issue_shadow [int][$];

  // Random traffic settings
  int     phase;
  int     phase_end;
  int     write_pct;
  int     pair_pct;
  int     ready_pct;
  int     single_pct;
  int     load_uop_pct;
  int     dst_valid_pct;
  int     src_valid_pct;
  int     recent_pct;      // unready sources taken from recent destinations
  int     shadow_pct;
  int     cancel_pct;
  int     ld_pct;
  int     cpl_pct;
  int     other_pct;
  int     pool_base;
  int     pool_size;
  logic [7:0] recent [$];
  int     reset_at;
  int     reset_left;
  int     last_grant;
  int     first_write_after_reset;
  int     room_steer;
  int     since_reset;

  // Counts
  longint n_writes;
  longint n_grants;
  longint n_broadcasts;
  longint n_shadow_grants;
  longint n_own_wakes;
  longint n_own_only;
  longint n_late_producer;
  longint n_two_producer;
  longint n_write_snoop;
  longint n_write_reg_snoop;
  longint n_write_past_snoop;
  longint n_pairs;
  longint n_cancels;
  longint n_kills;
  longint n_kill_gone;
  longint n_kill_rewake;
  longint n_own_shadow;
  longint n_stale_grants;
  longint n_rearms;
  longint n_closes;
  longint n_resets;
  longint n_full;
  longint n_first_writes;
  int     phase_runs [PHASES];
  string  thin;

  function automatic int unsigned roll(int unsigned limit);
    return $urandom_range(limit - 1, 0);
  endfunction

  function automatic logic chance(int pct);
    return roll(100) < pct;
  endfunction

  function automatic int ones(logic [31:0] bits);
    int count;
    count = 0;
    for (int i = 0; i < 32; i++) begin
      count += int'(bits[i]);
    end
    return count;
  endfunction

  // MISMATCH AND BENCH FAILURES
  // A mismatch names the cycle and signal; every other failure names its check, so a run that
  // fails without a mismatch is never read as one.
  task automatic mismatch(input string signal, input string ref_value, input string dut_value);
    $display("BANK_COMPARE FAIL seed %0d cycle %0d %s ref=%s dut=%s test %s",
             seed, cycle, signal, ref_value, dut_value, test);
    $error("bank comparison failed");
    $fatal(1);
  endtask

  task automatic bench_fail(input string message);
    $display("BANK_COMPARE FAIL seed %0d test %s check: %s (at cycle %0d)", seed, test, message, cycle);
    $error("bank comparison bench check failed");
    $fatal(1);
  endtask

  // PORT COMPARISON
  task automatic compare_ports();
    if (dut_gnt_valid !== ref_gnt_valid) begin
      mismatch("gnt_valid", $sformatf("%b", ref_gnt_valid), $sformatf("%b", dut_gnt_valid));
    end
    if (dut_gnt_tag !== ref_gnt_tag) begin
      mismatch("gnt_tag", $sformatf("%h", ref_gnt_tag), $sformatf("%h", dut_gnt_tag));
    end
    if (dut_gnt_shadow !== ref_gnt_shadow) begin
      mismatch("gnt_shadow", $sformatf("%b", ref_gnt_shadow), $sformatf("%b", dut_gnt_shadow));
    end
    if (dut_iss_valid !== ref_iss_valid) begin
      mismatch("iss_valid", $sformatf("%b", ref_iss_valid), $sformatf("%b", dut_iss_valid));
    end
    for (int p = 0; p < 2; p++) begin
      if (dut_iss_uop[p*UOP_W +: UOP_W] !== ref_iss_uop[p*UOP_W +: UOP_W]) begin
        mismatch($sformatf("iss_uop[%0d]", p), $sformatf("%h", ref_iss_uop[p*UOP_W +: UOP_W]),
                 $sformatf("%h", dut_iss_uop[p*UOP_W +: UOP_W]));
      end
    end
    if (dut_iss_shadow !== ref_iss_shadow) begin
      mismatch("iss_shadow", $sformatf("%b", ref_iss_shadow), $sformatf("%b", dut_iss_shadow));
    end
    if (dut_free_count !== ref_free_count) begin
      mismatch("free_count", $sformatf("%0d", ref_free_count), $sformatf("%0d", dut_free_count));
    end
    if (dut_scan_out !== ref_scan_out) begin
      mismatch("scan_out", $sformatf("%b", ref_scan_out), $sformatf("%b", dut_scan_out));
    end

    // Unknown outputs after the first reset are a fault of both, so they stop the run too.
    if (cycle > 4 && $isunknown({ref_gnt_valid, ref_gnt_tag, ref_gnt_shadow, ref_iss_valid, ref_iss_uop,
                                 ref_iss_shadow, ref_free_count, ref_scan_out})) begin
      bench_fail("unknown value on an output of the reference bank");
    end
  endtask

  // COVERAGE
  // A count below its share of the run's cycles is named in the list.
  function automatic void need(inout string thin, input string name, input longint count, input int per_100k);
    longint least;
    least = longint'(per_100k) * longint'(cycles) / 100000;
    if (least < 1) begin
      least = 1;
    end
    if (count < least) begin
      thin = $sformatf("%s %s %0d of %0d;", thin, name, count, least);
    end
  endfunction

  function automatic logic [7:0] entry_dst(int k);
    return u_ref.entry_uop[k*UOP_W+DST_LSB +: TAG_W];
  endfunction

  function automatic logic [7:0] entry_src(int k, int s);
    return u_ref.entry_uop[k*UOP_W+SRC0_LSB+s*TAG_W +: TAG_W];
  endfunction

  function automatic logic [UOP_W-1:0] slot_uop(int s);
    return alloc_uop[s*UOP_W +: UOP_W];
  endfunction

  task automatic observe();
    int         producers;
    int         granted_late;
    logic [7:0] tag;
    int         first;
    int         second;
    logic [UOP_W-1:0] first_op;
    logic [UOP_W-1:0] second_op;

    n_grants        += ones(32'(ref_iss_valid));
    n_broadcasts    += ones(32'(ref_gnt_valid));
    n_cancels       += longint'(ld_cancel);
    if (u_ref.grant0 != '0 || u_ref.grant1 != '0) begin
      last_grant = cycle;
    end
    for (int p = 0; p < 2; p++) begin
      if (ref_gnt_valid[p] && ref_gnt_shadow[2*p +: 2] != 2'b00) begin
        n_shadow_grants++;
      end
    end

    if (int'(credit) > REF_ENTRIES) begin
      bench_fail($sformatf("credit count %0d above the bank's %0d entries", credit, REF_ENTRIES));
    end
    if (u_ref.reset_n !== 1'b1) begin
      was_valid = '0;
    end
    if (u_ref.reset_n === 1'b1) begin
      if (int'(alloc_count) > REF_ENTRIES - ones(32'(u_ref.entry_valid))) begin
        bench_fail($sformatf("%0d writes with %0d free entries", alloc_count,
                             REF_ENTRIES - ones(32'(u_ref.entry_valid))));
      end
      if (alloc_count > 3'd2) begin
        bench_fail("more than two bus slots for the bank");
      end
      if (&u_ref.entry_valid) begin
        n_full++;
      end

      for (int k = 0; k < REF_ENTRIES; k++) begin
        n_closes += longint'(u_ref.entry_close[k]);
        if (!u_ref.entry_valid[k] || u_ref.entry_write[k]) begin
          continue;
        end
        if (peek_issued[k] && peek_cancelled[k]) begin
          n_rearms++;
        end
        for (int s = 0; s < 2; s++) begin
          tag = entry_src(k, s);
          producers = 0;
          granted_late = 0;
          for (int j = 0; j < REF_ENTRIES; j++) begin
            if (j != k && u_ref.entry_valid[j] && u_ref.entry_broadcast[j] && entry_dst(j) == tag) begin
              producers++;
              if (u_ref.entry_grant[j] && write_cycle[j] > write_cycle[k]) begin
                granted_late++;
              end
            end
          end

          // A grant of an entry that held a micro-op with this source's tag as destination since
          // the source's write, and now holds another micro-op, must not wake it.
          for (int j = 0; j < REF_ENTRIES; j++) begin
            if (j != k && stale[k][s][j] && u_ref.entry_grant[j] && u_ref.entry_broadcast[j] &&
                entry_dst(j) != tag && !peek_keep[k][s]) begin
              n_stale_grants++;
            end
          end

          if (peek_own_hit[k][s] && !peek_keep[k][s]) begin
            n_own_wakes++;
            n_own_shadow += longint'(peek_own_shadow[k][s]);
            if (!peek_other_hit[k][s]) begin
              n_own_only++;
              n_late_producer += longint'(granted_late > 0);
              n_two_producer  += longint'(producers > 1);
            end
          end
          if (peek_kill[k][s]) begin
            n_kills++;
            n_kill_rewake += longint'(peek_own_hit[k][s]);
            n_kill_gone += longint'(producers == 0);
          end
        end
      end

      // Entry write snoops, own grants of this cycle, of the cycle before and two before
      first = -1;
      second = -1;
      for (int s = 0; s < SLOTS; s++) begin
        if (alloc_valid[s]) begin
          if (first < 0) begin
            first = s;
          end else begin
            second = s;
          end
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (first >= 0 && !alloc_ready[2*first+s]) begin
          n_write_snoop      += longint'(peek_first_equal[s][1:0] != '0);
          n_write_reg_snoop  += longint'(peek_first_equal[s][3:2] != '0);
          n_write_past_snoop += longint'(peek_first_equal[s][2+WAKE_N+5:2+WAKE_N+4] != '0);
        end
        if (second >= 0 && !alloc_ready[2*second+s]) begin
          n_write_snoop      += longint'(peek_second_equal[s][1:0] != '0);
          n_write_reg_snoop  += longint'(peek_second_equal[s][3:2] != '0);
          n_write_past_snoop += longint'(peek_second_equal[s][2+WAKE_N+5:2+WAKE_N+4] != '0);
        end
      end
      if (second >= 0) begin
        first_op = slot_uop(first);
        second_op = slot_uop(second);
        for (int s = 0; s < 2; s++) begin
          if ((second_op[SRC0_VLD+s] && first_op[DST_VLD] &&
               second_op[SRC0_LSB+s*TAG_W +: TAG_W] == first_op[DST_LSB +: TAG_W]) ||
              (first_op[SRC0_VLD+s] && second_op[DST_VLD] &&
               first_op[SRC0_LSB+s*TAG_W +: TAG_W] == second_op[DST_LSB +: TAG_W])) begin
            n_pairs++;
          end
        end
      end

      for (int j = 0; j < REF_ENTRIES; j++) begin
        if (was_valid[j] && !u_ref.entry_valid[j]) begin
          free_cycle[j] = cycle - 1;
        end
      end
      for (int j = 0; j < REF_ENTRIES; j++) begin
        if (!u_ref.entry_write[j]) begin
          continue;
        end
        for (int k = 0; k < REF_ENTRIES; k++) begin
          if (k != j && u_ref.entry_valid[k] && !u_ref.entry_write[k] && free_cycle[j] >= write_cycle[k]) begin
            for (int s = 0; s < 2; s++) begin
              if (entry_dst(j) == entry_src(k, s)) begin
                stale[k][s][j] = 1'b1;
              end
            end
          end
        end
      end
      for (int k = 0; k < REF_ENTRIES; k++) begin
        if (u_ref.entry_write[k]) begin
          n_writes++;
          write_cycle[k] = cycle;
          stale[k][0] = '0;
          stale[k][1] = '0;
          if (first_write_after_reset == cycle) begin
            n_first_writes++;
          end
        end
      end
      was_valid = u_ref.entry_valid;
    end
  endtask

  // ISSUE MONITOR
  // Issues are kept by serial for the directed cases. Random traffic also sends the completion
  // or load tag of every issued micro-op that does not broadcast, unless the top squashes it.
  task automatic watch_issues();
    logic [UOP_W-1:0] uop;
    logic             squash;
    int               number;

    for (int p = 0; p < 2; p++) begin
      if (ref_iss_valid[p] !== 1'b1) begin
        continue;
      end
      uop = ref_iss_uop[p*UOP_W +: UOP_W];
      number = int'(uop[UOP_W-1:SERIAL_LSB]);
      issues[number].push_back(cycle);
      issue_shadow[number].push_back(int'(ref_iss_shadow[2*p +: 2]));
      squash = (ref_iss_shadow[2*p] & ld_cancel) | (ref_iss_shadow[2*p+1] & cancel_q);
      if (test == "random" && !squash && uop[DST_VLD] && !uop[SINGLE]) begin
        if (uop[LOAD_BIT]) begin
          load_queue.push_back('{due: cycle + 1 + int'(roll(3)), tag: uop[DST_LSB +: TAG_W]});
        end else begin
          done_queue.push_back('{due: cycle + 1 + int'(roll(8)), tag: uop[DST_LSB +: TAG_W]});
        end
      end
    end
  endtask

  // CYCLE END
  // Inputs are driven after the falling edge and the outputs are compared shortly before the
  // rising edge, when both banks have settled.
  task automatic finish_cycle();
    #4;
    if (trace) begin
      $display("%0d rst %b alloc %b ready %b ld %b/%h cancel %b cpl %b/%h wake %b/%h | gnt %b/%h/%b iss %b/%b free %0d credit %0d valid %h",
               cycle, rst_n, alloc_valid, alloc_ready, ld_valid, ld_tag, ld_cancel, cpl_valid, cpl_tag,
               wake_valid, wake_tag, ref_gnt_valid, ref_gnt_tag, ref_gnt_shadow, ref_iss_valid,
               ref_iss_shadow, ref_free_count, credit, u_ref.entry_valid);
    end
    compare_ports();
    observe();
    watch_issues();
    ld_seen[cycle % 8] = |ld_valid;
    ld_seen_valid[cycle % 8] = ld_valid;
    ld_seen_tag[cycle % 8] = ld_tag;
    rst_prev = rst_n;
    @(negedge clk);
    cycle++;
  endtask

  function automatic logic load_in(int at);
    if (at < 0 || cycle - at >= 8) begin
      return 1'b0;
    end
    return ld_seen[at % 8];
  endfunction

  // A cancel in this cycle asks for every valid load tag of two cycles before to be sent again.
  task automatic note_cancel();
    int at;
    at = (cycle - 2) % 8;
    for (int k = 0; k < 2; k++) begin
      if (ld_seen_valid[at][k]) begin
        load_queue.push_front('{due: cycle + 1 + int'(roll(4)), tag: ld_seen_tag[at][k*TAG_W +: TAG_W]});
      end
    end
  endtask

  task automatic clear_inputs();
    alloc_valid  = '0;
    alloc_port   = '0;
    alloc_ready  = '0;
    alloc_shadow = '0;
    alloc_uop    = '0;
    other_valid  = '0;
    other_tag    = '0;
    other_shadow = '0;
    ld_valid     = '0;
    ld_tag       = '0;
    ld_cancel    = 1'b0;
    cpl_valid    = '0;
    cpl_tag      = '0;
    scan_en      = 1'b0;
    scan_in      = '0;
  endtask

  // MICRO-OPS
  function automatic logic [UOP_W-1:0] make_uop(input logic [7:0] dst, input logic [7:0] src0,
                                                input logic [7:0] src1, input logic dst_valid,
                                                input logic src0_valid, input logic src1_valid,
                                                input logic single, input logic [1:0] ports,
                                                input logic is_load);
    logic [UOP_W-1:0] uop;
    uop = UOP_W'({$urandom, $urandom, $urandom});
    uop[DST_LSB +: TAG_W]  = dst;
    uop[SRC0_LSB +: TAG_W] = src0;
    uop[SRC1_LSB +: TAG_W] = src1;
    uop[DST_VLD]           = dst_valid;
    uop[SRC0_VLD]          = src0_valid;
    uop[SRC1_VLD]          = src1_valid;
    uop[SINGLE]            = single;
    uop[PORTS_LSB +: 2]    = ports;
    uop[LOAD_BIT]          = is_load;
    uop[UOP_W-1:SERIAL_LSB] = (UOP_W - SERIAL_LSB)'(serial);
    serial++;
    return uop;
  endfunction

  // One bus slot, bound to the micro-op's one allowed port or to either. Sources that are not
  // valid are sent ready, as steering does.
  task automatic put(input int slot, input logic [UOP_W-1:0] uop, input logic [1:0] ready,
                     input logic [3:0] shadow = 4'b0000);
    alloc_valid[slot] = 1'b1;
    case (uop[PORTS_LSB +: 2])
      2'b01:   alloc_port[slot] = 1'b0;
      2'b10:   alloc_port[slot] = 1'b1;
      default: alloc_port[slot] = 1'($urandom);
    endcase
    alloc_ready[2*slot +: 2] = ready | ~{uop[SRC1_VLD], uop[SRC0_VLD]};
    alloc_shadow[4*slot +: 4] = shadow;
    alloc_uop[slot*UOP_W +: UOP_W] = uop;
  endtask

  function automatic int serial_of(input logic [UOP_W-1:0] uop);
    return int'(uop[UOP_W-1:SERIAL_LSB]);
  endfunction

  // RANDOM TRAFFIC
  function automatic logic [7:0] pool_tag();
    return 8'(pool_base + int'(roll(pool_size)));
  endfunction

  task automatic new_phase();
    phase = int'(roll(PHASES));
    phase_runs[phase]++;
    phase_end = cycle + 400 + int'(roll(1600));
    pool_base = int'(roll(256));
    pool_size = 16 + int'(roll(17));
    dst_valid_pct = 85 + int'(roll(16));
    src_valid_pct = 70 + int'(roll(31));
    recent_pct = 30 + int'(roll(50));
    pair_pct = 30 + int'(roll(60));
    shadow_pct = 0;
    cancel_pct = 0;
    load_uop_pct = 10;
    case (phase)
      CHAIN: begin
        write_pct  = 50 + int'(roll(40));
        ready_pct  = 10 + int'(roll(30));
        single_pct = 80 + int'(roll(21));
        ld_pct     = int'(roll(5));
        cpl_pct    = 2 + int'(roll(8));
        other_pct  = 2 + int'(roll(8));
        pool_size  = 16 + int'(roll(8));
      end
      LOADS: begin
        write_pct    = 40 + int'(roll(50));
        ready_pct    = 20 + int'(roll(40));
        single_pct   = 40 + int'(roll(50));
        load_uop_pct = 30 + int'(roll(50));
        ld_pct       = 10 + int'(roll(30));
        cpl_pct      = 5 + int'(roll(15));
        other_pct    = 5 + int'(roll(20));
        shadow_pct   = 20 + int'(roll(60));
        cancel_pct   = 15 + int'(roll(50));
      end
      FULL: begin
        write_pct  = 80 + int'(roll(21));
        ready_pct  = 5 + int'(roll(20));
        single_pct = 60 + int'(roll(41));
        ld_pct     = int'(roll(10));
        cpl_pct    = 2 + int'(roll(6));
        other_pct  = 2 + int'(roll(8));
        shadow_pct = int'(roll(30));
        cancel_pct = int'(roll(30));
      end
      SPARSE: begin
        write_pct  = 5 + int'(roll(30));
        ready_pct  = 20 + int'(roll(60));
        single_pct = 50 + int'(roll(51));
        ld_pct     = int'(roll(20));
        cpl_pct    = 5 + int'(roll(20));
        other_pct  = 5 + int'(roll(20));
        shadow_pct = int'(roll(50));
        cancel_pct = int'(roll(40));
        pool_size  = 24 + int'(roll(9));
      end
      default: begin
        write_pct    = int'(roll(101));
        ready_pct    = int'(roll(101));
        single_pct   = int'(roll(101));
        load_uop_pct = int'(roll(101));
        ld_pct       = int'(roll(40));
        cpl_pct      = int'(roll(30));
        other_pct    = int'(roll(40));
        shadow_pct   = int'(roll(101));
        cancel_pct   = int'(roll(101));
      end
    endcase
  endtask

  function automatic logic [UOP_W-1:0] random_uop(input logic [1:0] ports);
    logic [7:0] source [2];
    logic       single;
    for (int s = 0; s < 2; s++) begin
      source[s] = (recent.size() > 0 && chance(recent_pct)) ? recent[roll(recent.size())] : pool_tag();
    end
    single = chance(single_pct);
    return make_uop(pool_tag(), source[0], source[1], chance(dst_valid_pct), chance(src_valid_pct),
                    chance(src_valid_pct), single, ports, !single && chance(load_uop_pct));
  endfunction

  // A ready source may carry the shadow of the loads of two and three cycles before.
  function automatic logic [1:0] bus_shadow();
    logic [1:0] shadow;
    shadow[0] = load_in(cycle - 2) && chance(shadow_pct);
    shadow[1] = load_in(cycle - 3) && chance(shadow_pct);
    return shadow;
  endfunction

  task automatic drive_random();
    int          count;
    logic [UOP_W-1:0] older;
    int          slots [$];
    int          slot;
    logic        port;
    logic [1:0]  ports;
    logic [1:0]  ready;
    logic [3:0]  shadow;
    logic [UOP_W-1:0] uop;
    logic        in_reset;
    int          sent;

    clear_inputs();
    scan_in = 4'($urandom);

    // Bus and tag fields of idle slots carry other values, as on the shared buses
    alloc_port = SLOTS'($urandom);
    alloc_ready = (2*SLOTS)'($urandom);
    alloc_shadow = (4*SLOTS)'($urandom);
    for (int s = 0; s < SLOTS; s++) begin
      alloc_uop[s*UOP_W +: UOP_W] = UOP_W'({$urandom, $urandom, $urandom});
    end
    other_tag = (6*TAG_W)'({$urandom, $urandom});
    ld_tag = 16'($urandom);
    cpl_tag = 16'($urandom);

    // Core reset of 32 to 40 cycles at the bank's pin
    if (reset_left == 0 && cycle >= reset_at) begin
      reset_left = 32 + int'(roll(9));
      reset_at = cycle + 2500 + int'(roll(5000));
      n_resets++;
    end
    if (reset_left > 0) begin
      reset_left--;
      rst_n = 1'b0;
      load_queue.delete();
      done_queue.delete();
      if (reset_left == 0) begin
        first_write_after_reset = cycle + 2;
      end
    end else begin
      rst_n = 1'b1;
    end

    // The bank's registered reset ends one cycle after rst_n, and the other banks' first
    // registered grant can come two cycles after that.
    in_reset = !rst_n || !rst_prev;
    since_reset = rst_n ? since_reset + 1 : 0;

    // LOAD TAGS AND CANCEL
    sent = 0;
    for (int i = 0; i < load_queue.size() && sent < 2; i++) begin
      if (load_queue[i].due <= cycle) begin
        ld_valid[sent] = 1'b1;
        ld_tag[sent*TAG_W +: TAG_W] = load_queue[i].tag;
        load_queue.delete(i);
        i--;
        sent++;
      end
    end
    for (int k = sent; k < 2; k++) begin
      if (chance(ld_pct)) begin
        ld_valid[k] = 1'b1;
        ld_tag[k*TAG_W +: TAG_W] = pool_tag();
      end
    end
    if (load_in(cycle - 2) && chance(cancel_pct)) begin
      ld_cancel = 1'b1;
      note_cancel();
    end

    // COMPLETION TAGS
    sent = 0;
    for (int i = 0; i < done_queue.size() && sent < 2; i++) begin
      if (done_queue[i].due <= cycle) begin
        cpl_valid[sent] = 1'b1;
        cpl_tag[sent*TAG_W +: TAG_W] = done_queue[i].tag;
        done_queue.delete(i);
        i--;
        sent++;
      end
    end
    for (int k = sent; k < 2; k++) begin
      if (chance(cpl_pct)) begin
        cpl_valid[k] = 1'b1;
        cpl_tag[k*TAG_W +: TAG_W] = pool_tag();
      end
    end

    // An entry that waited long for a tag from an earlier pool gets its completion.
    if (cpl_valid[1] == 1'b0 && cycle - last_grant > 24 && u_ref.entry_valid != '0) begin
      for (int tries = 0; tries < 8; tries++) begin
        int k;
        int s;
        k = int'(roll(REF_ENTRIES));
        s = int'(roll(2));
        if (u_ref.entry_valid[k] && !peek_ready[k][s]) begin
          cpl_valid[1] = 1'b1;
          cpl_tag[TAG_W +: TAG_W] = entry_src(k, s);
          break;
        end
      end
    end

    // OTHER BANKS' REGISTERED GRANTS
    // Bit 1 of a slot's shadow names the load cycle two before, so it is set only after a load.
    if (since_reset > 3) begin
      for (int k = 0; k < 6; k++) begin
        if (chance(other_pct)) begin
          other_valid[k] = 1'b1;
          other_tag[k*TAG_W +: TAG_W] = pool_tag();
          other_shadow[2*k+1] = load_in(cycle - 2) && chance(50);
        end
      end
    end

    // ENTRY WRITES
    // Credits as steering counts them: the top's count less the slots on the bus this cycle,
    // both taken one cycle before the write.
    if (in_reset || !rst_n) begin
      return;
    end
    count = 0;
    if (cycle == first_write_after_reset && chance(50)) begin
      count = 2;
    end else if (chance(write_pct)) begin
      count = chance(pair_pct) ? 2 : 1;
    end
    if (count > room_steer) begin
      count = room_steer;
    end

    for (int s = 0; s < SLOTS; s++) begin
      slots.push_back(s);
    end
    slots.shuffle();
    slots = slots[0:count > 0 ? count - 1 : 0];
    slots.sort();
    for (int i = 0; i < count; i++) begin
      slot = slots[i];
      port = 1'($urandom);
      ports = chance(50) ? 2'b11 : (port ? 2'b10 : 2'b01);
      uop = random_uop(ports);

      // A consumer written beside its producer
      older = slot_uop(slots[0]);
      if (i == 1 && chance(25) && uop[SRC0_VLD]) begin
        uop[SRC0_LSB +: TAG_W] = older[DST_LSB +: TAG_W];
      end
      if (i == 0 && count == 2 && chance(10)) begin
        uop[SRC1_VLD] = 1'b1;
        uop[SRC1_LSB +: TAG_W] = pool_tag();
      end

      ready[0] = chance(ready_pct);
      ready[1] = chance(ready_pct);
      shadow = {bus_shadow() & {2{ready[1]}}, bus_shadow() & {2{ready[0]}}};
      shadow[1:0] &= {2{uop[SRC0_VLD]}};
      shadow[3:2] &= {2{uop[SRC1_VLD]}};
      put(slot, uop, ready, shadow);
      if (uop[DST_VLD]) begin
        recent.push_back(uop[DST_LSB +: TAG_W]);
        if (recent.size() > 12) begin
          void'(recent.pop_front());
        end
      end
    end
  endtask

  // DIRECTED CASES
  task automatic run_cycles(input int count);
    repeat (count) begin
      finish_cycle();
      clear_inputs();
    end
  endtask

  task automatic power_on_reset();
    clear_inputs();
    rst_n = 1'b0;
    run_cycles(4);
    rst_n = 1'b1;
    run_cycles(2);
  endtask

  // Wakes every waiting source with completion tags until the bank is empty.
  task automatic drain(input int limit = 200);
    int start;
    int k;
    start = cycle;
    while (u_ref.entry_valid != '0) begin
      if (cycle - start > limit) begin
        bench_fail($sformatf("bank not empty %0d cycles into the drain (valid %h)", limit, u_ref.entry_valid));
      end
      for (int c = 0; c < 2; c++) begin
        for (int tries = 0; tries < 24; tries++) begin
          k = int'(roll(REF_ENTRIES));
          if (u_ref.entry_valid[k] && peek_ready[k] != 2'b11) begin
            cpl_valid[c] = 1'b1;
            cpl_tag[c*TAG_W +: TAG_W] = entry_src(k, peek_ready[k][0] ? 1 : 0);
            break;
          end
        end
      end
      run_cycles(1);
    end
    run_cycles(4);
  endtask

  // Each issue of a micro-op at the bank's issue output, with the cycle that the case expects.
  task automatic expect_issues(input string name, input logic [UOP_W-1:0] uop, input int at [$]);
    int number;
    number = serial_of(uop);
    if (!issues.exists(number)) begin
      bench_fail($sformatf("%s never issued, expected in cycle %0d", name, at[0]));
    end
    if (issues[number].size() != at.size()) begin
      bench_fail($sformatf("%s issued %0d times (first in %0d), expected %0d", name,
                           issues[number].size(), issues[number][0], at.size()));
    end
    for (int i = 0; i < at.size(); i++) begin
      if (issues[number][i] != at[i]) begin
        bench_fail($sformatf("%s issue %0d in cycle %0d, expected %0d", name, i, issues[number][i], at[i]));
      end
    end
  endtask

  function automatic logic [UOP_W-1:0] op(input logic [7:0] dst, input logic [7:0] src0, input logic [7:0] src1,
                                          input logic single = 1'b1, input logic port = 1'b0);
    return make_uop(dst, src0, src1, 1'b1, src0 != 8'h00, src1 != 8'h00, single, port ? 2'b10 : 2'b01, 1'b0);
  endfunction

  // Waits until cycle t0 + at.
  task automatic at_cycle(input int t0, input int at);
    if (cycle > t0 + at) begin
      bench_fail($sformatf("case step for cycle %0d reached late", t0 + at));
    end
    while (cycle < t0 + at) begin
      run_cycles(1);
    end
  endtask

  // Consumers written before their producers, which arrive later on the release lanes.
  task automatic case_g1();
    int t0;
    logic [UOP_W-1:0] c1, p1, c2, p2, f, c3, p3, p4;
    logic [UOP_W-1:0] fill [8];

    t0 = cycle;
    c1 = op(8'h31, 8'h21, 8'h00, 1'b0, 1'b1);
    put(2, c1, 2'b00);
    at_cycle(t0, 2);
    for (int i = 0; i < 8; i++) begin
      fill[i] = op(8'h70 + 8'(i), 8'h60, 8'h00, 1'b0, 1'b0);
    end
    for (int i = 0; i < 4; i++) begin
      at_cycle(t0, 5 + i);
      put(2, fill[2*i], 2'b00);
      put(3, fill[2*i+1], 2'b00);
    end

    // The fillers take port 0 from 11 to 18, so the producer waits there until 19.
    at_cycle(t0, 10);
    cpl_valid[0] = 1'b1;
    cpl_tag[7:0] = 8'h60;
    p1 = op(8'h21, 8'h00, 8'h00, 1'b1, 1'b0);
    put(0, p1, 2'b11);

    // Producer in the younger bus slot beside an unrelated write
    at_cycle(t0, 30);
    c2 = op(8'h32, 8'h00, 8'h22, 1'b0, 1'b0);
    put(4, c2, 2'b00);
    at_cycle(t0, 40);
    f = op(8'h33, 8'h00, 8'h00, 1'b0, 1'b0);
    p2 = op(8'h22, 8'h00, 8'h00, 1'b1, 1'b1);
    put(1, f, 2'b11);
    put(5, p2, 2'b11);

    // Chain written in reverse order: consumer, its producer, then that one's producer
    at_cycle(t0, 50);
    c3 = op(8'h34, 8'h23, 8'h00, 1'b0, 1'b0);
    put(0, c3, 2'b00);
    at_cycle(t0, 52);
    p3 = op(8'h23, 8'h24, 8'h00, 1'b1, 1'b1);
    put(1, p3, 2'b00);
    at_cycle(t0, 54);
    p4 = op(8'h24, 8'h00, 8'h00, 1'b1, 1'b0);
    put(0, p4, 2'b11);

    at_cycle(t0, 60);
    drain();
    for (int i = 0; i < 8; i++) begin
      expect_issues($sformatf("filler %0d", i), fill[i], '{t0 + 12 + i});
    end
    expect_issues("producer 1", p1, '{t0 + 20});
    expect_issues("consumer 1", c1, '{t0 + 21});
    expect_issues("producer 2", p2, '{t0 + 42});
    expect_issues("consumer 2", c2, '{t0 + 43});
    expect_issues("chain head", p4, '{t0 + 56});
    expect_issues("chain middle", p3, '{t0 + 57});
    expect_issues("chain tail", c3, '{t0 + 58});
  endtask

  // A cancel after the producer has left and its entry holds another micro-op.
  task automatic case_g4();
    int t0;
    logic [UOP_W-1:0] fill [5];
    logic [UOP_W-1:0] p, c, q, p2, c2, q2;

    t0 = cycle;
    for (int i = 0; i < 5; i++) begin
      fill[i] = op(8'hA0 + 8'(i), 8'hE0, 8'h00, 1'b0, 1'(i));
    end
    put(0, fill[0], 2'b00);
    put(1, fill[1], 2'b00);
    at_cycle(t0, 1);
    put(2, fill[2], 2'b00);
    put(3, fill[3], 2'b00);
    at_cycle(t0, 2);
    put(4, fill[4], 2'b00);

    // Producer P in entry 5 granted in 10 and freed; load 0x40 in 10 wakes C under a shadow.
    at_cycle(t0, 9);
    p = op(8'h40, 8'h00, 8'h00, 1'b1, 1'b0);
    c = op(8'h41, 8'h40, 8'h00, 1'b0, 1'b1);
    put(2, p, 2'b11);
    put(3, c, 2'b00);
    at_cycle(t0, 10);
    ld_valid[0] = 1'b1;
    ld_tag[7:0] = 8'h40;

    // C granted in 11 under the shadow; the load misses in 12 while Q takes entry 5.
    at_cycle(t0, 12);
    ld_cancel = 1'b1;
    q = op(8'h77, 8'h00, 8'h00, 1'b1, 1'b0);
    put(2, q, 2'b11);

    // Q is granted in 13, the cycle in which the registered cancel clears C's source.
    at_cycle(t0, 15);
    ld_valid[1] = 1'b1;
    ld_tag[15:8] = 8'h40;

    // The same with a multi-cycle producer issued under a shadow and freed when it closes
    at_cycle(t0, 30);
    p2 = op(8'h42, 8'h43, 8'h00, 1'b0, 1'b0);
    c2 = op(8'h44, 8'h42, 8'h00, 1'b0, 1'b1);
    put(2, p2, 2'b00);
    put(3, c2, 2'b00);
    at_cycle(t0, 31);
    ld_valid[0] = 1'b1;
    ld_tag[7:0] = 8'h43;
    at_cycle(t0, 35);
    ld_valid[1] = 1'b1;
    ld_tag[15:8] = 8'h42;
    at_cycle(t0, 37);
    ld_cancel = 1'b1;
    q2 = op(8'h78, 8'h00, 8'h00, 1'b1, 1'b0);
    put(0, q2, 2'b11);
    at_cycle(t0, 40);
    ld_valid[0] = 1'b1;
    ld_tag[7:0] = 8'h42;

    at_cycle(t0, 50);
    cpl_valid[0] = 1'b1;
    cpl_tag[7:0] = 8'hE0;
    drain();
    expect_issues("producer", p, '{t0 + 11});
    expect_issues("consumer", c, '{t0 + 12, t0 + 17});
    expect_issues("new occupant", q, '{t0 + 14});
    expect_issues("shadowed producer", p2, '{t0 + 33});
    expect_issues("second consumer", c2, '{t0 + 37, t0 + 42});
    expect_issues("second new occupant", q2, '{t0 + 39});
  endtask

  // Two producers of one tag in one bank, each granted first in turn.
  task automatic case_g5();
    int t0;
    logic [UOP_W-1:0] c, p1, p2, u, c2, p3, p4, c3, p5, p6, c4, p7, p8;

    // Producers written after the consumer; an unrelated producer sits in entry 3
    t0 = cycle;
    c = op(8'h90, 8'h30, 8'h00, 1'b0, 1'b1);
    put(2, c, 2'b00);
    at_cycle(t0, 1);
    p1 = op(8'h30, 8'h51, 8'h00, 1'b1, 1'b0);
    p2 = op(8'h30, 8'h52, 8'h00, 1'b1, 1'b0);
    put(2, p1, 2'b00);
    put(3, p2, 2'b00);
    at_cycle(t0, 2);
    u = op(8'h5F, 8'h00, 8'h00, 1'b1, 1'b0);
    put(2, u, 2'b11);
    at_cycle(t0, 5);
    cpl_valid[0] = 1'b1;
    cpl_tag[7:0] = 8'h51;
    at_cycle(t0, 10);
    cpl_valid[0] = 1'b1;
    cpl_tag[7:0] = 8'h52;

    // The younger producer granted first
    at_cycle(t0, 20);
    c2 = op(8'h91, 8'h00, 8'h31, 1'b0, 1'b1);
    put(4, c2, 2'b00);
    p3 = op(8'h31, 8'h53, 8'h00, 1'b1, 1'b0);
    p4 = op(8'h31, 8'h54, 8'h00, 1'b1, 1'b0);
    at_cycle(t0, 21);
    put(0, p3, 2'b00);
    put(1, p4, 2'b00);
    at_cycle(t0, 25);
    cpl_valid[1] = 1'b1;
    cpl_tag[15:8] = 8'h54;
    at_cycle(t0, 30);
    cpl_valid[1] = 1'b1;
    cpl_tag[15:8] = 8'h53;

    // Both granted together, one on each port
    at_cycle(t0, 40);
    p5 = op(8'h32, 8'h55, 8'h00, 1'b1, 1'b0);
    p6 = op(8'h32, 8'h55, 8'h00, 1'b1, 1'b1);
    put(2, p5, 2'b00);
    put(5, p6, 2'b00);
    at_cycle(t0, 41);
    c3 = op(8'h92, 8'h32, 8'h00, 1'b0, 1'b0);
    put(3, c3, 2'b00);
    at_cycle(t0, 44);
    cpl_valid[0] = 1'b1;
    cpl_tag[7:0] = 8'h55;

    // One producer written before the consumer and one after; the later one is granted first
    at_cycle(t0, 50);
    p7 = op(8'h33, 8'h56, 8'h00, 1'b1, 1'b0);
    put(2, p7, 2'b00);
    at_cycle(t0, 51);
    c4 = op(8'h93, 8'h33, 8'h00, 1'b0, 1'b1);
    put(2, c4, 2'b00);
    at_cycle(t0, 52);
    p8 = op(8'h33, 8'h57, 8'h00, 1'b1, 1'b0);
    put(2, p8, 2'b00);
    at_cycle(t0, 55);
    cpl_valid[0] = 1'b1;
    cpl_tag[7:0] = 8'h57;
    at_cycle(t0, 60);
    cpl_valid[0] = 1'b1;
    cpl_tag[7:0] = 8'h56;

    at_cycle(t0, 65);
    drain();
    expect_issues("unrelated producer", u, '{t0 + 4});
    expect_issues("first producer", p1, '{t0 + 7});
    expect_issues("consumer", c, '{t0 + 8});
    expect_issues("second producer", p2, '{t0 + 12});
    expect_issues("older producer", p3, '{t0 + 32});
    expect_issues("younger producer", p4, '{t0 + 27});
    expect_issues("consumer 2", c2, '{t0 + 28});
    expect_issues("port 0 producer", p5, '{t0 + 46});
    expect_issues("port 1 producer", p6, '{t0 + 46});
    expect_issues("consumer 3", c3, '{t0 + 47});
    expect_issues("later producer", p8, '{t0 + 57});
    expect_issues("consumer 4", c4, '{t0 + 58});
    expect_issues("earlier producer", p7, '{t0 + 62});
  endtask

  // Producer and consumer written in one cycle, in both slot orders.
  task automatic case_same_cycle();
    int t0;
    logic [UOP_W-1:0] p1, c1, p2, c2, p3, c3;

    t0 = cycle;
    p1 = op(8'h11, 8'h00, 8'h00, 1'b1, 1'b0);
    c1 = op(8'h81, 8'h11, 8'h00, 1'b0, 1'b1);
    put(2, p1, 2'b11);
    put(3, c1, 2'b00);

    at_cycle(t0, 10);
    c2 = op(8'h82, 8'h00, 8'h12, 1'b0, 1'b0);
    p2 = op(8'h12, 8'h00, 8'h00, 1'b1, 1'b1);
    put(0, c2, 2'b00);
    put(4, p2, 2'b11);

    // Lanes 0 and 1, consumer's producer held by a completion tag
    at_cycle(t0, 20);
    p3 = op(8'h13, 8'h63, 8'h00, 1'b1, 1'b0);
    c3 = op(8'h83, 8'h13, 8'h00, 1'b0, 1'b0);
    put(0, p3, 2'b00);
    put(1, c3, 2'b00);
    at_cycle(t0, 23);
    cpl_valid[1] = 1'b1;
    cpl_tag[15:8] = 8'h63;

    at_cycle(t0, 30);
    drain();
    expect_issues("producer 1", p1, '{t0 + 2});
    expect_issues("consumer 1", c1, '{t0 + 3});
    expect_issues("producer 2", p2, '{t0 + 12});
    expect_issues("consumer 2", c2, '{t0 + 13});
    expect_issues("producer 3", p3, '{t0 + 25});
    expect_issues("consumer 3", c3, '{t0 + 26});
  endtask

  // Producer granted in the consumer's write cycle, one, two and three cycles before it.
  task automatic case_grant_at_write();
    int t0;
    logic [UOP_W-1:0] p [4];
    logic [UOP_W-1:0] c [4];
    logic [UOP_W-1:0] p5, c5;

    t0 = cycle;
    for (int i = 0; i < 4; i++) begin
      p[i] = op(8'h14 + 8'(i), 8'h00, 8'h00, 1'b1, 1'(i));
      c[i] = op(8'h84 + 8'(i), 8'h14 + 8'(i), 8'h00, 1'b0, 1'b0);
      at_cycle(t0, 10 * i);
      put(3, p[i], 2'b11);
      at_cycle(t0, 10 * i + 1 + i);
      put(5, c[i], 2'b00);
    end

    // Granted in the write cycle on port 1, consumer in source 1
    at_cycle(t0, 50);
    p5 = op(8'h18, 8'h00, 8'h00, 1'b1, 1'b1);
    put(2, p5, 2'b11);
    at_cycle(t0, 51);
    c5 = op(8'h88, 8'h00, 8'h18, 1'b0, 1'b1);
    put(1, c5, 2'b00);

    at_cycle(t0, 60);
    cpl_valid[0] = 1'b1;
    cpl_tag[7:0] = 8'h17;
    at_cycle(t0, 70);
    drain();
    expect_issues("producer 0", p[0], '{t0 + 2});
    expect_issues("consumer 0", c[0], '{t0 + 3});
    expect_issues("producer 1", p[1], '{t0 + 12});
    expect_issues("consumer 1", c[1], '{t0 + 14});
    expect_issues("producer 2", p[2], '{t0 + 22});
    expect_issues("consumer 2", c[2], '{t0 + 25});
    expect_issues("producer 3", p[3], '{t0 + 32});
    expect_issues("consumer 3", c[3], '{t0 + 62});
    expect_issues("producer 5", p5, '{t0 + 52});
    expect_issues("consumer 5", c5, '{t0 + 53});
  endtask

  // Producers that do not broadcast: multi-cycle, and without a valid destination.
  task automatic case_no_broadcast();
    int t0;
    logic [UOP_W-1:0] p1, p2, c;

    t0 = cycle;
    c = op(8'h85, 8'h15, 8'h16, 1'b0, 1'b1);
    put(2, c, 2'b00);
    at_cycle(t0, 1);
    p1 = op(8'h15, 8'h00, 8'h00, 1'b0, 1'b0);
    p2 = make_uop(8'h16, 8'h00, 8'h00, 1'b0, 1'b0, 1'b0, 1'b1, 2'b01, 1'b0);
    put(0, p1, 2'b11);
    put(1, p2, 2'b11);
    at_cycle(t0, 10);
    cpl_valid = 2'b11;
    cpl_tag = {8'h16, 8'h15};
    at_cycle(t0, 15);
    drain();
    expect_issues("multi-cycle producer", p1, '{t0 + 3});
    expect_issues("producer without destination", p2, '{t0 + 4});
    expect_issues("consumer", c, '{t0 + 12});
  endtask

  // Both sources of one consumer produced in the bank.
  task automatic case_both_sources();
    int t0;
    logic [UOP_W-1:0] c1, p1, p2, c2, p3, c3, p4, p5;

    t0 = cycle;
    c1 = op(8'h86, 8'h17, 8'h18, 1'b0, 1'b1);
    put(2, c1, 2'b00);
    at_cycle(t0, 1);
    p1 = op(8'h17, 8'h00, 8'h00, 1'b1, 1'b0);
    p2 = op(8'h18, 8'h58, 8'h00, 1'b1, 1'b0);
    put(2, p1, 2'b11);
    put(3, p2, 2'b00);
    at_cycle(t0, 5);
    cpl_valid[0] = 1'b1;
    cpl_tag[7:0] = 8'h58;

    // One tag in both sources
    at_cycle(t0, 10);
    c2 = op(8'h87, 8'h19, 8'h19, 1'b0, 1'b0);
    p3 = op(8'h19, 8'h00, 8'h00, 1'b1, 1'b1);
    put(1, c2, 2'b00);
    put(2, p3, 2'b11);

    // Both producers granted together on the two ports
    at_cycle(t0, 20);
    c3 = op(8'h88, 8'h1A, 8'h1B, 1'b0, 1'b0);
    put(3, c3, 2'b00);
    at_cycle(t0, 21);
    p4 = op(8'h1A, 8'h00, 8'h00, 1'b1, 1'b0);
    p5 = op(8'h1B, 8'h00, 8'h00, 1'b1, 1'b1);
    put(0, p4, 2'b11);
    put(1, p5, 2'b11);

    at_cycle(t0, 30);
    drain();
    expect_issues("first producer", p1, '{t0 + 3});
    expect_issues("second producer", p2, '{t0 + 7});
    expect_issues("consumer 1", c1, '{t0 + 8});
    expect_issues("producer 3", p3, '{t0 + 12});
    expect_issues("consumer 2", c2, '{t0 + 13});
    expect_issues("port 0 producer", p4, '{t0 + 23});
    expect_issues("port 1 producer", p5, '{t0 + 23});
    expect_issues("consumer 3", c3, '{t0 + 24});
  endtask

  // A shadowed grant cancelled, re-armed and granted again, with its own-bank dependent.
  task automatic case_rearm();
    int t0;
    logic [UOP_W-1:0] p, c, p2, c2, d2;

    t0 = cycle;
    p = op(8'h1C, 8'h10, 8'h00, 1'b1, 1'b0);
    c = op(8'h89, 8'h1C, 8'h00, 1'b1, 1'b1);
    put(2, p, 2'b00);
    put(3, c, 2'b00);
    at_cycle(t0, 3);
    ld_valid[0] = 1'b1;
    ld_tag[7:0] = 8'h10;
    at_cycle(t0, 5);
    ld_cancel = 1'b1;
    at_cycle(t0, 8);
    ld_valid[1] = 1'b1;
    ld_tag[15:8] = 8'h10;

    // A dependent woken by another bank's registered grant under the same shadow
    at_cycle(t0, 20);
    p2 = op(8'h1D, 8'h11, 8'h00, 1'b1, 1'b0);
    c2 = op(8'h8A, 8'h1D, 8'h00, 1'b1, 1'b1);
    d2 = op(8'h8B, 8'h5A, 8'h00, 1'b0, 1'b0);
    put(2, p2, 2'b00);
    put(3, c2, 2'b00);
    at_cycle(t0, 21);
    put(0, d2, 2'b00);
    at_cycle(t0, 23);
    ld_valid[0] = 1'b1;
    ld_tag[7:0] = 8'h11;
    at_cycle(t0, 25);
    ld_cancel = 1'b1;
    other_valid[0] = 1'b1;
    other_tag[7:0] = 8'h5A;
    other_shadow[1] = 1'b1;
    at_cycle(t0, 28);
    ld_valid[0] = 1'b1;
    ld_tag[7:0] = 8'h11;
    at_cycle(t0, 30);
    other_valid[3] = 1'b1;
    other_tag[31:24] = 8'h5A;

    at_cycle(t0, 40);
    drain();
    expect_issues("producer", p, '{t0 + 5, t0 + 10});
    expect_issues("consumer", c, '{t0 + 6, t0 + 11});
    expect_issues("second producer", p2, '{t0 + 25, t0 + 30});
    expect_issues("second consumer", c2, '{t0 + 26, t0 + 31});
    expect_issues("woken again after a cancelled grant", d2, '{t0 + 32});
  endtask

  // A core reset in mid-traffic and a write pair in the bank's first cycle out of reset.
  task automatic case_reset_first();
    int t0;
    logic [UOP_W-1:0] a, b, p, c;

    t0 = cycle;
    a = op(8'h1E, 8'h5B, 8'h00, 1'b1, 1'b0);
    b = op(8'h8C, 8'h1E, 8'h00, 1'b0, 1'b1);
    put(2, a, 2'b00);
    put(3, b, 2'b00);
    at_cycle(t0, 3);
    rst_n = 1'b0;
    at_cycle(t0, 35);
    rst_n = 1'b1;
    at_cycle(t0, 36);
    p = op(8'h1E, 8'h00, 8'h00, 1'b1, 1'b0);
    c = op(8'h8D, 8'h1E, 8'h00, 1'b0, 1'b1);
    put(0, p, 2'b11);
    put(5, c, 2'b00);
    at_cycle(t0, 40);
    cpl_valid[0] = 1'b1;
    cpl_tag[7:0] = 8'h5B;
    at_cycle(t0, 45);
    drain();
    if (issues.exists(serial_of(a)) || issues.exists(serial_of(b))) begin
      bench_fail("a micro-op written before the reset issued");
    end
    expect_issues("producer", p, '{t0 + 38});
    expect_issues("consumer", c, '{t0 + 39});
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = CYCLES_DEFAULT;
    end
    void'($urandom(seed));
    trace = $test$plusargs("trace");

    serial = 1;
    cycle = 0;
    rst_prev = 1'b0;
    room_steer = 0;
    since_reset = 0;
    last_grant = 0;
    first_write_after_reset = -1;
    reset_left = 0;
    reset_at = 3000 + int'(roll(3000));
    was_valid = '0;
    for (int k = 0; k < REF_ENTRIES; k++) begin
      write_cycle[k] = 0;
      free_cycle[k] = -1;
      stale[k][0] = '0;
      stale[k][1] = '0;
    end
    for (int i = 0; i < 8; i++) begin
      ld_seen[i] = 1'b0;
      ld_seen_valid[i] = '0;
      ld_seen_tag[i] = '0;
    end
    for (int p = 0; p < PHASES; p++) begin
      phase_runs[p] = 0;
    end
    {n_writes, n_grants, n_broadcasts, n_shadow_grants, n_own_wakes, n_own_only, n_late_producer} = '0;
    {n_two_producer, n_write_snoop, n_write_reg_snoop, n_write_past_snoop, n_pairs, n_cancels} = '0;
    {n_kills, n_kill_gone, n_rearms, n_closes, n_resets, n_full, n_first_writes} = '0;
    {n_kill_rewake, n_own_shadow, n_stale_grants} = '0;

    @(negedge clk);
    power_on_reset();

    case (test)
      "random": begin
        new_phase();
        while (cycle < cycles) begin
          if (cycle >= phase_end) begin
            new_phase();
          end
          drive_random();
          room_steer = int'(credit) - ones(32'(alloc_valid));
          finish_cycle();
        end
      end
      "g1_late_producer": case_g1();
      "g4_slot_reused":   case_g4();
      "g5_two_producers": case_g5();
      "same_cycle":       case_same_cycle();
      "grant_at_write":   case_grant_at_write();
      "no_broadcast":     case_no_broadcast();
      "both_sources":     case_both_sources();
      "rearm":            case_rearm();
      "reset_first":      case_reset_first();
      default: bench_fail($sformatf("no case named %s", test));
    endcase

    $display("bank_compare seed %0d test %s: %0d cycles, %0d writes, %0d grants, %0d broadcasts, %0d shadowed broadcasts",
             seed, test, cycle, n_writes, n_grants, n_broadcasts, n_shadow_grants);
    $display("bank_compare seed %0d test %s: own-grant wakeups %0d (%0d by own grant alone, %0d from a producer written after the consumer, %0d with two producers, %0d passing a shadow on)",
             seed, test, n_own_wakes, n_own_only, n_late_producer, n_two_producer, n_own_shadow);
    $display("bank_compare seed %0d test %s: write snoops of own grants %0d in the write cycle, %0d one before, %0d two before; %0d dependent pairs written together",
             seed, test, n_write_snoop, n_write_reg_snoop, n_write_past_snoop, n_pairs);
    $display("bank_compare seed %0d test %s: %0d cancels, %0d sources cancelled (%0d with no producer left, %0d woken again by an own grant), %0d re-arms, %0d shadow closes",
             seed, test, n_cancels, n_kills, n_kill_gone, n_kill_rewake, n_rearms, n_closes);
    $display("bank_compare seed %0d test %s: %0d grants of a former producer's entry with a waiting source, %0d resets, %0d writes in the first cycle after one, %0d full cycles",
             seed, test, n_stale_grants, n_resets, n_first_writes, n_full);
    if (test == "random") begin
      $display("bank_compare seed %0d: phases %0d %0d %0d %0d %0d", seed,
               phase_runs[CHAIN], phase_runs[LOADS], phase_runs[FULL], phase_runs[SPARSE], phase_runs[MIXED]);

      // Minimum traffic of a random run, per 100,000 cycles
      thin = "";
      need(thin, "writes", n_writes, 14000);
      need(thin, "grants", n_grants, 15000);
      need(thin, "wakeups by own grant alone", n_own_only, 5000);
      need(thin, "own-grant wakeups from a later-written producer", n_late_producer, 1500);
      need(thin, "own-grant wakeups with two producers", n_two_producer, 2000);
      need(thin, "own-grant wakeups passing a shadow on", n_own_shadow, 700);
      need(thin, "write snoops of own grants in the write cycle", n_write_snoop, 600);
      need(thin, "write snoops of own grants one cycle before", n_write_reg_snoop, 600);
      need(thin, "write snoops of own grants two cycles before", n_write_past_snoop, 600);
      need(thin, "dependent pairs written together", n_pairs, 1500);
      need(thin, "cancels", n_cancels, 2500);
      need(thin, "cancelled sources", n_kills, 2500);
      need(thin, "cancelled sources with no producer left", n_kill_gone, 1500);
      need(thin, "cancelled sources woken again by an own grant", n_kill_rewake, 40);
      need(thin, "re-arms", n_rearms, 1000);
      need(thin, "grants of a former producer's entry", n_stale_grants, 500);
      need(thin, "resets", n_resets, 5);
      need(thin, "writes in the first cycle after a reset", n_first_writes, 4);
      need(thin, "full cycles", n_full, 3000);
      if (thin != "") begin
        bench_fail($sformatf("traffic too thin:%s", thin));
      end
    end
    $display("BANK_COMPARE PASS seed %0d test %s cycles %0d writes %0d grants %0d own_wakes %0d own_only %0d late_producer %0d two_producer %0d write_snoop %0d cancels %0d kills %0d stale_grants %0d rearms %0d resets %0d",
             seed, test, cycle, n_writes, n_grants, n_own_wakes, n_own_only, n_late_producer, n_two_producer,
             n_write_snoop + n_write_reg_snoop + n_write_past_snoop, n_cancels, n_kills, n_stale_grants, n_rearms, n_resets);
    $finish;
  end

endmodule
