// Cycle-by-cycle comparison of the waiting buffer against release 1.0.1's, under random traffic.
module wbuf_compare_tb;
  import isq_pkg::*;

  localparam int CYCLES_DEFAULT = 40000;

  // PHASES
  localparam int FILL   = 0;   // fill to 128 and hold full
  localparam int DRAIN  = 1;   // drain to empty and stay empty
  localparam int CHASE  = 2;   // few entries, head close behind the tail
  localparam int STREAM = 3;   // balanced traffic, many laps
  localparam int MIXED  = 4;   // every bias drawn at random
  localparam int PHASES = 5;

  logic clk;
  logic rst;

  logic [DISP_W-1:0]               write_req = '0;
  logic [DISP_W-1:0][UOP_W-1:0]    write_uop = '0;
  logic [DISP_W-1:0][1:0]          write_ready = '0;
  logic                            write_commit = 1'b0;
  logic                            release_open = 1'b0;
  logic [2*BANKS-1:0]              head_ready = '0;

  logic [LANES-1:0]                new_release_valid;
  logic [LANES-1:0][UOP_W-1:0]     new_release_uop;
  logic [LANES-1:0][1:0]           new_release_ready;
  logic [2*BANKS-1:0][TAG_W-1:0]   new_head_tag;
  logic [7:0]                      new_count;
  logic [1:0]                      new_release_count;

  logic [LANES-1:0]                old_release_valid;
  logic [LANES-1:0][UOP_W-1:0]     old_release_uop;
  logic [LANES-1:0][1:0]           old_release_ready;
  logic [2*BANKS-1:0][TAG_W-1:0]   old_head_tag;
  logic [7:0]                      old_count;
  logic [1:0]                      old_release_count;

  // DESIGNS
  isq_wbuf u_new (
    .clk           (clk),
    .rst           (rst),
    .write_req     (write_req),
    .write_uop     (write_uop),
    .write_ready   (write_ready),
    .write_commit  (write_commit),
    .release_open  (release_open),
    .release_valid (new_release_valid),
    .release_uop   (new_release_uop),
    .release_ready (new_release_ready),
    .head_tag      (new_head_tag),
    .head_ready    (head_ready),
    .count         (new_count),
    .release_count (new_release_count)
  );

  isq_wbuf_r101 u_old (
    .clk           (clk),
    .rst           (rst),
    .write_req     (write_req),
    .write_uop     (write_uop),
    .write_ready   (write_ready),
    .write_commit  (write_commit),
    .release_open  (release_open),
    .release_valid (old_release_valid),
    .release_uop   (old_release_uop),
    .release_ready (old_release_ready),
    .head_tag      (old_head_tag),
    .head_ready    (head_ready),
    .count         (old_count),
    .release_count (old_release_count)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // SRAM READS
  logic [BANKS-1:0] new_ren;
  logic [BANKS-1:0] old_ren;

  for (genvar b = 0; b < BANKS; b++) begin : g_ren
    assign new_ren[b] = u_new.g_ram[b].u_ram.ren;
    assign old_ren[b] = u_old.g_ram[b].u_ram.ren;
  end

  longint new_reads [BANKS];
  longint old_reads [BANKS];

  initial begin
    new_reads = '{default: 0};
    old_reads = '{default: 0};
  end

  always @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      new_reads[b] <= new_reads[b] + longint'(new_ren[b] === 1'b1);
      old_reads[b] <= old_reads[b] + longint'(old_ren[b] === 1'b1);
    end
  end

  // BENCH STATE
  int          seed;
  int          cycles;
  int          cycle;
  logic        trace;

  logic [UOP_W-1:0] expected [$];   // written entries not yet released, oldest first
  logic [255:0]     tag_ready;
  logic [31:0]      serial;

  int phase;
  int phase_end;
  int phase_hold;          // cycles left at full or empty before the phase ends
  int want_pct;
  int commit_pct;
  int open_pct;
  int ready_pct;
  int tag_pool;            // sources drawn from tags 0 to tag_pool-1

  logic [DISP_W-1:0]        group_want;   // slots bound for the buffer
  logic [DISP_W-1:0][UOP_W-1:0] group_uop;
  logic                     group_live;

  int reset_at;
  int reset_left;

  int  tail;
  int  last_fresh;          // releases at the last edge
  longint written;
  longint released;
  longint laps;
  longint resets;
  longint full_cycles;
  longint empty_cycles;
  longint held_writes;      // cycles with writes and no commit
  int  phase_runs [PHASES];
  longint new_total;
  longint old_total;

  function automatic int unsigned roll(int unsigned limit);
    return $urandom_range(limit - 1, 0);
  endfunction

  function automatic logic chance(int pct);
    return roll(100) < pct;
  endfunction

  task automatic stop(input string message);
    $display("WBUF_COMPARE FAIL seed %0d cycle %0d: %s", seed, cycle, message);
    $error("waiting buffer comparison failed");
    $fatal(1);
  endtask

  // PHASE CHOICE
  task automatic new_phase();
    phase = roll(PHASES);
    phase_runs[phase]++;
    phase_end = cycle + 300 + int'(roll(2500));
    phase_hold = -1;
    tag_pool = chance(50) ? 256 : 8 + int'(roll(24));
    case (phase)
      FILL: begin
        want_pct   = 70 + int'(roll(31));
        commit_pct = 40 + int'(roll(61));
        open_pct   = int'(roll(30));
        ready_pct  = int'(roll(20));
      end
      DRAIN: begin
        want_pct   = 0;
        commit_pct = 50 + int'(roll(51));
        open_pct   = 60 + int'(roll(41));
        ready_pct  = 70 + int'(roll(31));
      end
      CHASE: begin
        want_pct   = 5 + int'(roll(30));
        commit_pct = 20 + int'(roll(81));
        open_pct   = 80 + int'(roll(21));
        ready_pct  = 80 + int'(roll(21));
      end
      STREAM: begin
        want_pct   = 20 + int'(roll(60));
        commit_pct = 30 + int'(roll(71));
        open_pct   = 50 + int'(roll(51));
        ready_pct  = 40 + int'(roll(61));
      end
      default: begin
        want_pct   = int'(roll(101));
        commit_pct = 5 + int'(roll(96));
        open_pct   = int'(roll(101));
        ready_pct  = 10 + int'(roll(91));
      end
    endcase
  endtask

  function automatic logic [UOP_W-1:0] make_uop();
    logic [UOP_W-1:0] uop;
    uop = UOP_W'({$urandom, $urandom, $urandom});
    uop[SRC0_LSB +: TAG_W] = TAG_W'(roll(tag_pool));
    uop[SRC1_LSB +: TAG_W] = TAG_W'(roll(tag_pool));
    uop[UOP_W-1 -: 32] = serial;
    serial++;
    return uop;
  endfunction

  task automatic new_group();
    group_live = 1'b1;
    for (int k = 0; k < DISP_W; k++) begin
      group_want[k] = chance(want_pct);
      group_uop[k] = make_uop();
    end
  endtask

  // CHECKS AT THE PORTS
  task automatic compare_ports();
    if (new_release_valid !== old_release_valid) begin
      stop($sformatf("release_valid new %b old %b", new_release_valid, old_release_valid));
    end
    for (int l = 0; l < LANES; l++) begin
      if (new_release_uop[l] !== old_release_uop[l]) begin
        stop($sformatf("release_uop[%0d] new %h old %h", l, new_release_uop[l], old_release_uop[l]));
      end
      if (new_release_ready[l] !== old_release_ready[l]) begin
        stop($sformatf("release_ready[%0d] new %b old %b", l, new_release_ready[l], old_release_ready[l]));
      end
    end
    for (int i = 0; i < 2*BANKS; i++) begin
      if (new_head_tag[i] !== old_head_tag[i]) begin
        stop($sformatf("head_tag[%0d] new %h old %h", i, new_head_tag[i], old_head_tag[i]));
      end
    end
    if (new_count !== old_count) begin
      stop($sformatf("count new %0d old %0d", new_count, old_count));
    end
    if (new_release_count !== old_release_count) begin
      stop($sformatf("release_count new %0d old %0d", new_release_count, old_release_count));
    end
  endtask

  // ORDER SCOREBOARD
  // Sampled after the inputs have settled, so the outputs show what the coming edge releases.
  // The count is checked first, since entries placed at that edge join it only after it.
  task automatic check_order();
    int fresh;

    if (int'(old_count) != expected.size()) begin
      stop($sformatf("count %0d with %0d entries outstanding", old_count, expected.size()));
    end
    if (int'(old_release_count) != last_fresh) begin
      stop($sformatf("release_count %0d for %0d released", old_release_count, last_fresh));
    end
    if (old_release_valid[1] && !old_release_valid[0]) begin
      stop("release lane 1 valid without lane 0");
    end
    if (old_release_valid != '0 && !release_open) begin
      stop("release while release_open is low");
    end

    fresh = 0;
    for (int l = 0; l < LANES; l++) begin
      if (old_release_valid[l] && !rst) begin
        if (expected.size() == 0) begin
          stop($sformatf("lane %0d releases serial %0d with nothing outstanding",
                         l, old_release_uop[l][UOP_W-1 -: 32]));
        end
        if (old_release_uop[l] !== expected[0]) begin
          stop($sformatf("lane %0d releases serial %0d, next written is serial %0d",
                         l, old_release_uop[l][UOP_W-1 -: 32], expected[0][UOP_W-1 -: 32]));
        end
        void'(expected.pop_front());
        released++;
        fresh++;
      end
    end
    last_fresh = fresh;

    if (rst) begin
      expected.delete();
      tail = 0;
      last_fresh = 0;
    end else if (write_commit) begin
      for (int k = 0; k < DISP_W; k++) begin
        if (write_req[k]) begin
          expected.push_back(write_uop[k]);
          written++;
          tail++;
          if (tail == WBUF_N) begin
            tail = 0;
            laps++;
          end
        end
      end
    end
  endtask

  // STIMULUS
  task automatic drive();
    logic [2:0] older;
    int         count_now;

    for (int i = 0; i < 4; i++) begin
      tag_ready[8'(roll(256))] = chance(ready_pct);
    end
    for (int i = 0; i < 2*BANKS; i++) begin
      head_ready[i] = $isunknown(old_head_tag[i]) ? 1'b0 : tag_ready[old_head_tag[i]];
    end
    release_open = chance(open_pct);

    // A core reset of a few cycles at a random time; the steer holds no group through it.
    if (reset_left == 0 && cycle >= reset_at) begin
      reset_left = chance(20) ? 32 : 1 + int'(roll(6));
      reset_at = cycle + 800 + int'(roll(5000));
      resets++;
    end
    if (reset_left > 0) begin
      reset_left--;
      rst = 1'b1;
      write_req = '0;
      write_commit = chance(50);
      group_live = 1'b0;
      return;
    end
    rst = 1'b0;

    if (!group_live) begin
      new_group();
    end

    // A held slot may be woken, and so leave the buffer's share of the group.
    for (int k = 0; k < DISP_W; k++) begin
      if (group_want[k] && chance(8)) begin
        group_want[k] = 1'b0;
      end
    end

    // Room for a slot counts every older buffer-bound slot of the group, with room or not.
    count_now = int'(old_count);
    older = '0;
    for (int k = 0; k < DISP_W; k++) begin
      write_req[k] = group_want[k] && (count_now + int'(older) < WBUF_N);
      older += 3'(group_want[k]);
      write_uop[k] = group_uop[k];
      if (chance(5)) begin
        write_ready[k] = 2'(roll(4));
      end else if (chance(30)) begin
        write_ready[k] = 2'b00;
      end
    end

    write_commit = chance(commit_pct);
    if (phase == FILL && count_now >= WBUF_N - 8 && chance(50)) begin
      write_commit = 1'b1;
    end
    if (write_commit) begin
      group_live = 1'b0;
    end else if (write_req != '0) begin
      held_writes++;
    end

    // Groups with no buffer slot placed in the cycle that they arrive.
    if (!write_commit && group_want == '0 && chance(50)) begin
      write_commit = 1'b1;
      group_live = 1'b0;
    end

    if (phase == FILL && phase_hold > 0) begin
      release_open = 1'b0;
    end
  endtask

  task automatic next_phase_step();
    if (phase == FILL && phase_hold < 0 && old_count == 8'(WBUF_N)) begin
      phase_hold = 20 + int'(roll(200));
    end
    if (phase == DRAIN && phase_hold < 0 && old_count == 8'd0) begin
      phase_hold = 10 + int'(roll(150));
    end
    if (phase_hold > 0) begin
      phase_hold--;
    end
    if (phase_hold == 0 || (phase_hold < 0 && cycle >= phase_end)) begin
      new_phase();
    end
  endtask

  // MAIN LOOP
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = CYCLES_DEFAULT;
    end
    void'($urandom(seed));
    trace = $test$plusargs("trace");

    serial = 32'd1;
    tag_ready = '0;
    tail = 0;
    last_fresh = 0;
    written = 0;
    released = 0;
    laps = 0;
    resets = 0;
    full_cycles = 0;
    empty_cycles = 0;
    held_writes = 0;
    for (int p = 0; p < PHASES; p++) begin
      phase_runs[p] = 0;
    end
    group_live = 1'b0;
    group_want = '0;
    group_uop = '0;
    reset_at = 2000 + int'(roll(4000));
    reset_left = 0;
    cycle = 0;
    new_phase();

    // Power-on reset
    rst = 1'b1;
    repeat (4) @(negedge clk);

    for (cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      next_phase_step();
      drive();
      #2;
      if (trace) begin
        $display("%0d rst %b req %b commit %b open %b | count %0d valid %b release_count %0d ren %b/%b lanes %0d %0d",
                 cycle, rst, write_req, write_commit, release_open, old_count, old_release_valid,
                 old_release_count, new_ren, old_ren, old_release_uop[0][UOP_W-1 -: 32],
                 old_release_uop[1][UOP_W-1 -: 32]);
      end
      compare_ports();
      check_order();
      if (old_count == 8'(WBUF_N)) begin
        full_cycles++;
      end
      if (old_count == 8'd0) begin
        empty_cycles++;
      end
    end

    // SUMMARY
    @(negedge clk);
    new_total = 0;
    old_total = 0;
    for (int b = 0; b < BANKS; b++) begin
      new_total += new_reads[b];
      old_total += old_reads[b];
    end
    $display("wbuf_compare seed %0d: %0d cycles, %0d written, %0d released, %0d laps, %0d resets",
             seed, cycles, written, released, laps, resets);
    $display("wbuf_compare seed %0d: %0d cycles full, %0d empty, %0d held-group write cycles, phases %0d %0d %0d %0d %0d",
             seed, full_cycles, empty_cycles, held_writes,
             phase_runs[FILL], phase_runs[DRAIN], phase_runs[CHASE], phase_runs[STREAM], phase_runs[MIXED]);
    for (int b = 0; b < BANKS; b++) begin
      $display("wbuf_compare seed %0d: SRAM bank %0d reads %0d, release 1.0.1 %0d",
               seed, b, new_reads[b], old_reads[b]);
    end
    for (int b = 0; b < BANKS; b++) begin
      if (new_reads[b] > old_reads[b]) begin
        stop($sformatf("SRAM bank %0d read more often than in release 1.0.1", b));
      end
      // A loaded slot's look-ahead is read once, so each bank must save most reads.
      if (2 * new_reads[b] > old_reads[b]) begin
        stop($sformatf("SRAM bank %0d saved under half of release 1.0.1's reads (%0d of %0d)",
                       b, new_reads[b], old_reads[b]));
      end
    end
    if (laps < 2 || resets < 2) begin
      stop($sformatf("traffic too thin: %0d laps, %0d resets", laps, resets));
    end
    $display("WBUF_COMPARE PASS seed %0d cycles %0d written %0d released %0d laps %0d resets %0d reads %0d old_reads %0d saved %0.1f%%",
             seed, cycles, written, released, laps, resets, new_total, old_total,
             100.0 * real'(old_total - new_total) / real'(old_total));
    $finish;
  end

endmodule
