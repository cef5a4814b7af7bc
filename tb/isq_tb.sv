`timescale 1ns/1ps

module isq_tb;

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

  `include "isq_tb_vectors.svh"

  // REGISTER MAP
  localparam logic [5:0] CTRL      = 6'h00;
  localparam logic [5:0] STATUS    = 6'h01;
  localparam logic [5:0] ISSUED    = 6'h02;
  localparam logic [5:0] STALLS    = 6'h03;
  localparam logic [5:0] RELEASES  = 6'h04;
  localparam logic [5:0] OCCUPANCY = 6'h05;

  localparam int          ENTRIES        = isq_pkg::ENTRIES;
  localparam logic [31:0] OCCUPANCY_IDLE = {12'd0, 5'(ENTRIES), 5'(ENTRIES), 5'(ENTRIES), 5'(ENTRIES)};
  localparam logic [17:0] MAGIC          = 18'h2b5a1;

  localparam int  CORE_RESET_CYCLES = 32;
  localparam int  CFG_RESET_CYCLES  = 4;
  localparam real CFG_HALF_NS       = 5.0;
  localparam real CFG_PHASE_NS      = 3.173;
  localparam real WATCHDOG_NS       = 2_000_000.0;

  // A core reset level change this close to a cfg_clk edge may be sampled on either side of it.
  localparam real STATUS_EDGE_NS = 0.1;

  // An acknowledge may still rise this long after rst_n falls for an access that the core
  // finished before its reset took effect: three clk edges of reset synchronizer, then two
  // cfg_clk synchronizer stages, the reg_ack register and one cfg_clk cycle of sampling.
  localparam real RACE_NS = 40.0;

  // A core reset longer than RACE_NS, so that an acknowledge inside it can be told from one
  // that was already crossing when it started.
  localparam int LONG_RESET_CYCLES = 120;

  // BENCH STATE
  string    test_name;
  int       seed;
  real      period_ns;
  real      clk_high_ns;
  real      clk_low_ns;
  real      cfg_slip_ns;
  int       errors;
  longint   clk_count;
  longint   cfg_count;
  longint   pin_issued;          // iss_valid bits since the last core reset
  int       core_resets;         // falling edges of rst_n seen at clk
  int       core_low;            // clk samples of rst_n low in a row
  int       core_high;
  int       core_last_low;
  int       cfg_low;
  int       cfg_high;
  int       cfg_last_low;
  bit       cfg_ready;           // a full cfg_clk reset has been seen
  bit       core_ready;
  bit       checks_reset;
  bit       own_traffic;
  bit       exact_latency;       // probes on an idle core issue in cycle 6, traffic by cycle 7
  bit       expect_ready_high;
  bit       group_taken;
  bit       reg_lock;
  bit       reg_prev_req;
  bit       reg_prev_ack;
  bit       reg_acked;
  logic [31:0] reg_prev_rdata;
  realtime  reg_t_req;
  realtime  reg_t_ack;
  realtime  reg_t_done;
  longint   reg_issued_req;
  longint   reg_issued_ack;
  int       reg_resets_req;
  int       next_id;
  int       uops_checked;
  int       write_outcomes [2];  // core reset sweep: writes lost, writes kept
  int       read_outcomes [2];   // reads of the old value, of the reset value
  int       sweep_before;        // accesses acknowledged before rst_n fell
  int       long_inside;         // long reset sweep: requests made inside the reset
  int       accesses;
  bit       parked;              // groups transferred now wait behind disabled banks
  realtime  cfg_edges [$];       // recent cfg_clk posedges
  realtime  status_times [$];    // changes of the top's core reset level
  bit       status_levels [$];
  int       status_reads [2];    // STATUS reads with one legal value, with either value

  typedef struct {
    logic [79:0] uop;
    longint      due;
    bit          exact;
    bit          optional;
    bit          stuck;          // must not issue until released
  } expect_t;
  expect_t pending [int];

  // ERRORS
  function automatic void fail(input string message);
    errors++;
    if (errors <= 100)
      $display("ERROR %t: %s", $realtime, message);
  endfunction

  // CORE RESET LEVEL SEEN BY STATUS
  function automatic void status_log(input bit level);
    status_times.push_back($realtime);
    status_levels.push_back(level);
  endfunction

  function automatic bit status_level_at(input realtime t);
    bit level;
    level = 1;
    foreach (status_times[i])
      if (status_times[i] <= t)
        level = status_levels[i];
    return level;
  endfunction

  // A STATUS read acknowledged at cfg_clk edge A returns the level at edge A-2, or the level at
  // A-3 when it changed close to A-2, so a change between A-3 and A-2 allows either value.
  function automatic void check_status(input logic [31:0] data);
    realtime edge_2;
    realtime edge_3;
    bit      older;
    bit      newer;
    edge_2 = cfg_edges[cfg_edges.size() - 3];
    edge_3 = cfg_edges[cfg_edges.size() - 4];
    older = status_level_at(edge_3 - STATUS_EDGE_NS);
    newer = status_level_at(edge_2 + STATUS_EDGE_NS);
    status_reads[older != newer]++;
    if (data !== {31'h0, older} && data !== {31'h0, newer})
      fail($sformatf("STATUS read %h, acknowledged at %t, expected %0d (core reset level %0d at %t, %0d at %t)",
                     data, reg_t_ack, newer, older, edge_3, newer, edge_2));
  endfunction

  // CLK MONITOR
  always @(posedge clk) begin
    clk_count++;

    if (!rst_n) begin
      if (core_low == 0)
        core_resets++;
      core_low++;
      core_high = 0;
    end else begin
      if (core_high == 0)
        core_last_low = core_low;
      core_low = 0;
      core_high++;
    end

    if (!rst_n || core_high <= 3)
      pin_issued = 0;
    pin_issued += $countones(iss_valid);

    if (rst_n && core_high == 6 && core_last_low >= CORE_RESET_CYCLES)
      core_ready = 1;

    // The top's core logic enters and leaves reset after edge e+2.
    if (!rst_n && core_low == 3 && !status_levels[$])
      status_log(1);
    if (rst_n && core_high == 3 && core_last_low >= 3 && status_levels[$])
      status_log(0);

    if (iss_shadow !== 16'h0 && core_ready)
      fail($sformatf("iss_shadow is %h, must always be 0", iss_shadow));

    if (checks_reset) begin
      if (core_ready && $isunknown({disp_ready, iss_valid}))
        fail($sformatf("disp_ready %b or iss_valid %b unknown after reset", disp_ready, iss_valid));
      // The top's flops take the reset at edge e+3 and the partitions' at e+4.
      if (!rst_n && core_low >= 6 && disp_ready !== 1'b0)
        fail($sformatf("disp_ready %b in clk cycle %0d of core reset", disp_ready, core_low));
      if (!rst_n && core_low >= 5 && iss_valid !== 8'h0)
        fail($sformatf("iss_valid %b in clk cycle %0d of core reset", iss_valid, core_low));
      if (rst_n && core_last_low >= CORE_RESET_CYCLES && core_high <= 5) begin
        if (disp_ready !== 1'b0)
          fail($sformatf("disp_ready %b after edge e+%0d of the reset release, expected 0 until e+4",
                         disp_ready, core_high - 2));
        if (iss_valid !== 8'h0)
          fail($sformatf("iss_valid %b after edge e+%0d of the reset release", iss_valid, core_high - 2));
      end
      if (rst_n && core_last_low >= CORE_RESET_CYCLES && core_high == 6 && disp_ready !== 1'b1)
        fail("disp_ready not 1 after edge e+4 of the reset release");
      if (expect_ready_high && disp_ready !== 1'b1)
        fail("disp_ready fell while the core was idle and out of reset");
    end

    if (own_traffic)
      track_issue();
  end

  // DISPATCH AND ISSUE TRACKING
  task automatic track_issue();
    int id;
    logic [79:0] uop;
    int done_ids[$];

    if (disp_ready === 1'b1 && disp_valid !== 4'b0) begin
      for (int k = 0; k < 4; k++) begin
        if (!disp_valid[k])
          continue;
        uop = disp_uop[80*k +: 80];
        id = uop[61:30];
        if (uop[79:62] != MAGIC || pending.exists(id))
          fail($sformatf("bench dispatched a bad micro-op %h", uop));
        pending[id] = '{uop: uop, due: clk_count + 6, exact: exact_latency, optional: !rst_n, stuck: parked};
      end
      group_taken = 1;
    end

    if (!rst_n && core_low == 1)
      foreach (pending[i])
        pending[i].optional = 1;

    for (int p = 0; p < 8; p++) begin
      if (iss_valid[p] === 1'b0 || !core_ready)
        continue;
      uop = iss_uop[80*p +: 80];
      id = uop[61:30];
      if (iss_valid[p] !== 1'b1) begin
        fail($sformatf("iss_valid[%0d] unknown", p));
      end else if (!pending.exists(id) || uop[79:62] != MAGIC) begin
        fail($sformatf("port %0d issued %h, which is not in flight (unknown or issued before)", p, uop));
      end else begin
        if (uop !== pending[id].uop)
          fail($sformatf("port %0d issued %h for dispatched %h", p, uop, pending[id].uop));
        if (pending[id].stuck)
          fail($sformatf("micro-op %0d issued while every bank was disabled", id));
        else if (pending[id].optional && !(!rst_n && core_low <= 4))
          fail($sformatf("micro-op %0d in flight at a core reset issued after the reset took effect", id));
        else if (!pending[id].optional && pending[id].exact && clk_count != pending[id].due)
          fail($sformatf("micro-op %0d issued %0d cycles after transfer, expected 6", id,
                         clk_count - pending[id].due + 6));
        else if (!pending[id].optional && !pending[id].exact && clk_count > pending[id].due + 1)
          fail($sformatf("micro-op %0d issued %0d cycles after transfer, limit 7", id,
                         clk_count - pending[id].due + 6));
        pending.delete(id);
        uops_checked++;
      end
    end

    foreach (pending[i]) begin
      if (pending[i].optional) begin
        if (rst_n && core_high == 1)
          done_ids.push_back(i);
      end else if (pending[i].stuck) begin
        continue;
      end else if (clk_count > pending[i].due + (pending[i].exact ? 0 : 1)) begin
        fail($sformatf("micro-op %0d (%h) not issued in time", i, pending[i].uop));
        done_ids.push_back(i);
      end
    end
    foreach (done_ids[i])
      pending.delete(done_ids[i]);
  endtask

  function automatic logic [79:0] make_uop(input bit any_ports);
    logic [79:0] uop;
    uop = '0;
    uop[79:62] = MAGIC;
    uop[61:30] = next_id;
    next_id++;
    uop[29:28] = any_ports ? 2'($urandom_range(0, 3)) : 2'b00;
    uop[23:0] = 24'($urandom);
    return uop;
  endfunction

  // Present a group from a clk negedge and hold it until it is transferred.
  task automatic present_group(input logic [3:0] valid, input int timeout, input bit any_ports);
    int n;
    for (int k = 0; k < 4; k++)
      disp_uop[80*k +: 80] = valid[k] ? make_uop(any_ports) : 80'h0;
    disp_valid = valid;
    group_taken = 0;
    n = 0;
    while (!group_taken) begin
      @(negedge clk);
      n++;
      if (n > timeout) begin
        fail($sformatf("group not accepted within %0d clk cycles", timeout));
        break;
      end
    end
    disp_valid = 4'b0;
  endtask

  // Present a group for up to the given cycles. A group not taken stays on the pins.
  task automatic offer_group(input logic [3:0] valid, input int cycles, output bit taken);
    int n;
    for (int k = 0; k < 4; k++)
      disp_uop[80*k +: 80] = valid[k] ? make_uop(1) : 80'h0;
    disp_valid = valid;
    group_taken = 0;
    n = 0;
    while (!group_taken && n < cycles) begin
      @(negedge clk);
      n++;
    end
    taken = group_taken;
    if (taken)
      disp_valid = 4'b0;
  endtask

  task automatic wait_drained(input int timeout);
    int n;
    n = 0;
    while (pending.size() != 0 && n < timeout) begin
      @(negedge clk);
      n++;
    end
    if (pending.size() != 0)
      fail($sformatf("%0d micro-ops still in flight after %0d cycles", pending.size(), timeout));
  endtask

  // REGISTER PORT MONITOR
  always @(posedge cfg_clk) begin
    cfg_count++;
    cfg_edges.push_back($realtime);
    if (cfg_edges.size() > 8)
      void'(cfg_edges.pop_front());

    if (!cfg_rst_n) begin
      cfg_low++;
      cfg_high = 0;
    end else begin
      if (cfg_high == 0)
        cfg_last_low = cfg_low;
      cfg_low = 0;
      cfg_high++;
      if (cfg_last_low >= CFG_RESET_CYCLES && cfg_high == 4)
        cfg_ready = 1;
    end

    if (cfg_ready) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      // reg_ack changed at the previous edge, where the port saw the previous reg_req. The port
      // enters reset two edges after cfg_rst_n falls, and reg_ack may still rise at those edges.
      if (reg_ack && !reg_prev_ack && !(cfg_low >= 2 && cfg_low <= 3)) begin
        if (!reg_prev_req)
          fail("reg_ack rose without reg_req");
        if (reg_acked)
          fail("second reg_ack for one request");
        reg_acked = 1;
      end
      if (!reg_ack && reg_prev_ack && reg_prev_req && cfg_rst_n)
        fail("reg_ack fell while reg_req was still 1");
      if (reg_ack && reg_prev_ack && reg_rdata !== reg_prev_rdata)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was 1", reg_prev_rdata, reg_rdata));

      // The port is in reset from the third edge after cfg_rst_n falls to the second after it rises.
      if (reg_ack && (cfg_low >= 4 ||
                      (cfg_rst_n && cfg_last_low >= CFG_RESET_CYCLES && cfg_high <= 3 && cfg_last_low + cfg_high >= 4)))
        fail("reg_ack 1 while the cfg_clk side is in reset");
    end

    if (reg_req && !reg_prev_req)
      reg_acked = 0;
    reg_prev_req   = reg_req;
    reg_prev_ack   = reg_ack;
    reg_prev_rdata = reg_rdata;
  end

  // REGISTER MASTER
  // Inputs change on cfg_clk negedges. The master is reset with the port, so cfg_rst_n ends
  // its access and drops reg_req. Returns done = 1 once reg_ack has fallen.
  task automatic register_access(input logic we, input logic [5:0] addr, input logic [31:0] wdata,
                                 output logic [31:0] rdata, output bit done,
                                 input int timeout = 200, input bit now = 0);
    int n;
    bit aborted;
    while (reg_lock)
      @(negedge cfg_clk);
    reg_lock = 1;
    if (!now)
      @(negedge cfg_clk);
    done = 0;
    aborted = 0;
    rdata = 'x;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1;
    reg_t_req = $realtime;
    reg_t_ack = 0;
    reg_issued_req = pin_issued;
    reg_resets_req = core_resets;

    n = 0;
    forever begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        aborted = 1;
        break;
      end
      if (reg_ack === 1'b1)
        break;
      n++;
      if (n >= timeout) begin
        fail($sformatf("no reg_ack within %0d cfg_clk cycles (%s 0x%02h)", timeout, we ? "write" : "read", addr));
        aborted = 1;
        break;
      end
    end

    if (!aborted) begin
      rdata = reg_rdata;
      reg_t_ack = $realtime - CFG_HALF_NS;
      reg_issued_ack = pin_issued;
      if (we && rdata !== 32'h0)
        fail($sformatf("reg_rdata %h during the acknowledge of a write to 0x%02h, expected 0", rdata, addr));
      if (!we && addr == STATUS)
        check_status(rdata);

      // Hold reg_req a little after the acknowledge, so that the port must keep reg_ack and
      // reg_rdata until it sees reg_req fall.
      repeat ($urandom_range(0, 2)) begin
        @(negedge cfg_clk);
        if (!cfg_rst_n)
          break;
        if (reg_ack !== 1'b1)
          fail($sformatf("reg_ack fell while reg_req was still 1 (0x%02h)", addr));
      end
    end
    reg_req = 0;

    if (!aborted) begin
      n = 0;
      forever begin
        @(negedge cfg_clk);
        if (!cfg_rst_n)
          break;
        if (reg_ack === 1'b0) begin
          done = 1;
          break;
        end
        n++;
        if (n >= timeout) begin
          fail($sformatf("reg_ack still 1 %0d cfg_clk cycles after reg_req fell (0x%02h)", timeout, addr));
          break;
        end
      end
    end
    reg_t_done = $realtime;
    accesses += done;
    reg_lock = 0;
  endtask

  task automatic register_write(input logic [5:0] addr, input logic [31:0] data, input int timeout = 200);
    logic [31:0] rdata;
    bit done;
    register_access(1, addr, data, rdata, done, timeout);
    if (!done)
      fail($sformatf("write of %h to 0x%02h did not complete", data, addr));
  endtask

  task automatic register_read(input logic [5:0] addr, output logic [31:0] data, input int timeout = 200);
    bit done;
    register_access(0, addr, 32'h0, data, done, timeout);
    if (!done)
      fail($sformatf("read of 0x%02h did not complete", addr));
  endtask

  task automatic check_read(input logic [5:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    register_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: read 0x%02h gave %h, expected %h", what, addr, data, expected));
  endtask

  // The count is taken at least two clk edges after reg_req rises (request synchronizer) and
  // at least two cfg_clk edges before reg_ack rises (acknowledge synchronizer). A counter that
  // lags the issue ports by up to two stages, or leads them by up to the two cycles from grant
  // to port, therefore lies between the pin counts at the request and at the acknowledge.
  task automatic check_issued(input string what);
    logic [31:0] data;
    register_read(ISSUED, data, 2000);
    if (core_resets == reg_resets_req && rst_n &&
        data - 32'(reg_issued_req) > 32'(reg_issued_ack - reg_issued_req))
      fail($sformatf("%s: read %0d, outside [%0d, %0d] issued at the pins between request and acknowledge",
                     what, data, reg_issued_req, reg_issued_ack));
  endtask

  // Called by the vector replay.
  task automatic reg_write_ctrl(input logic [31:0] value);
    register_write(CTRL, value, 2000);
  endtask

  // RESET DRIVERS
  task automatic core_reset_pulse(input int cycles, input bit probe);
    @(negedge clk);
    rst_n = 0;
    repeat (cycles) @(negedge clk);
    rst_n = 1;
    if (probe) begin
      present_group(4'($urandom_range(1, 15)), 60, 1);
      wait_drained(20);
    end
  endtask

  // cfg_rst_n changes a quarter cycle after a cfg_clk posedge, clear of the master's negedge.
  task automatic cfg_reset_pulse(input int cycles);
    @(posedge cfg_clk);
    #(CFG_HALF_NS / 2);
    cfg_rst_n = 0;
    repeat (cycles) @(posedge cfg_clk);
    #(CFG_HALF_NS / 2);
    cfg_rst_n = 1;
  endtask

  task automatic idle_checks(input string what);
    logic [31:0] data;
    check_read(STATUS, 32'h0, {what, ": STATUS after reset"});
    check_read(ISSUED, 32'(pin_issued), {what, ": ISSUED against the micro-ops issued since reset"});
    check_read(RELEASES, 32'h0, {what, ": RELEASES after reset"});
    check_read(OCCUPANCY, OCCUPANCY_IDLE, {what, ": OCCUPANCY of the idle core"});
    register_read(STALLS, data);
    if (data !== 32'd2)
      fail($sformatf("%s: STALLS %0d after one group held over the reset release, expected 2", what, data));
  endtask

  // VECTOR TESTS
  task automatic vector_test(input string path);
    int vector_errors;
    repeat (CFG_RESET_CYCLES + 1) @(negedge cfg_clk);
    cfg_rst_n = 1;
    repeat (3) @(negedge cfg_clk);
    run_vectors(path, vector_errors);
    if (vector_errors != 0)
      fail($sformatf("%s: %0d mismatches", path, vector_errors));
    $display("%s: %0d cycles replayed, %0d micro-ops issued", path, vec_cycle, vec_issued);
  endtask

  // REGISTER PORT TEST
  task automatic regport_test();
    int vector_errors;
    bit running;
    running = 1;
    fork
      begin
        run_vectors("tests/cases/regport_traffic.vec", vector_errors);
        running = 0;
      end
      register_traffic(running);
    join
    if (vector_errors != 0)
      fail($sformatf("regport_traffic: %0d mismatches", vector_errors));

    // The replay is over, so CTRL writes no longer disturb its expected outputs.
    ctrl_masks(0);
    $display("regport: CTRL single-bank masks done");
  endtask

  task automatic register_traffic(ref bit running);
    logic [31:0] data;
    logic [31:0] last_stalls;
    logic [31:0] last_releases;
    int          counter_resets;
    bit          done;
    int          iteration;
    logic [5:0]  unmapped;

    // First access in the first cfg_clk cycle after a minimum reset; the core may still be in reset.
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1;
    register_access(1, CTRL, 32'h0F, data, done, 5000, 1);
    if (!done)
      fail("CTRL write in the first cfg_clk cycle after cfg_rst_n rose did not complete");
    register_read(CTRL, data, 5000);
    if (data !== 32'h0F)
      fail($sformatf("CTRL read back %h after writing 0F", data));

    last_stalls = 0;
    last_releases = 0;
    counter_resets = core_resets;
    iteration = 0;
    while (running) begin
      if (core_resets != counter_resets) begin
        last_stalls = 0;
        last_releases = 0;
        counter_resets = core_resets;
      end

      register_write(CTRL, 32'h0F, 2000);
      check_read(CTRL, 32'h0F, "CTRL during traffic");

      check_issued("ISSUED during traffic");

      register_read(STALLS, data, 2000);
      if (core_resets == reg_resets_req && $signed(data - last_stalls) < 0)
        fail($sformatf("STALLS went back from %0d to %0d", last_stalls, data));
      last_stalls = data;

      register_read(RELEASES, data, 2000);
      if (core_resets == reg_resets_req && $signed(data - last_releases) < 0)
        fail($sformatf("RELEASES went back from %0d to %0d", last_releases, data));
      last_releases = data;

      register_read(OCCUPANCY, data, 2000);
      for (int b = 0; b < 4; b++)
        if (data[5*b +: 5] > ENTRIES)
          fail($sformatf("OCCUPANCY credit of bank %0d is %0d, above %0d", b, data[5*b +: 5], ENTRIES));
      if (data[27:20] > 128)
        fail($sformatf("OCCUPANCY buffer count %0d, above 128", data[27:20]));
      if (data[31:28] != 0)
        fail($sformatf("OCCUPANCY unused bits %h not 0", data[31:28]));

      if (core_high > 64) begin
        register_read(STATUS, data, 2000);
        if (core_resets == reg_resets_req && rst_n && data !== 32'h0)
          fail($sformatf("STATUS %h while the core runs", data));
      end

      // Read-only registers: a write is acknowledged and leaves the value alone.
      case (iteration % 4)
        0: begin
          register_write(STATUS, 32'hFFFF_FFFF);
          if (core_high > 64) begin
            register_read(STATUS, data);
            if (core_resets == reg_resets_req && rst_n && data !== 32'h0)
              fail($sformatf("STATUS %h after a write of FFFFFFFF", data));
          end
        end
        1: begin
          register_write(ISSUED, 32'h0);
          check_issued("ISSUED after a write of 0");
        end
        2: begin
          register_write(STALLS, 32'h0);
          register_read(STALLS, data, 2000);
          if (core_resets == reg_resets_req && $signed(data - last_stalls) < 0)
            fail($sformatf("STALLS went back from %0d to %0d after a write of 0", last_stalls, data));
          last_stalls = data;
        end
        default: begin
          register_write(RELEASES, 32'h0);
          register_read(RELEASES, data, 2000);
          if (core_resets == reg_resets_req && $signed(data - last_releases) < 0)
            fail($sformatf("RELEASES went back from %0d to %0d after a write of 0", last_releases, data));
          last_releases = data;
          register_write(OCCUPANCY, 32'h0);
        end
      endcase

      // Unmapped addresses read 0 and ignore writes, also where they alias CTRL in the low bits.
      unmapped = (iteration % 3 == 0) ? 6'h20 : (iteration % 3 == 1) ? 6'h08 : 6'(6 + (iteration * 7) % 58);
      register_write(unmapped, 32'h0);
      check_read(unmapped, 32'h0, "unmapped address");
      check_read(CTRL, 32'h0F, $sformatf("CTRL after a write to unmapped 0x%02h", unmapped));

      iteration++;
    end
    $display("regport: %0d rounds of register traffic", iteration);
  endtask

  // CTRL BANK MASKS
  // A single-bank mask keeps the enable field and still writes the steering mode.
  task automatic ctrl_masks(input bit probe);
    register_write(CTRL, 32'h0F);
    check_read(CTRL, 32'h0F, "CTRL before the mask writes");
    register_write(CTRL, 32'h01);
    check_read(CTRL, 32'h0F, "CTRL after a single-bank write of 01 over 0F");
    register_write(CTRL, 32'h14);
    check_read(CTRL, 32'h1F, "CTRL after a single-bank write of 14 over 0F");
    register_write(CTRL, 32'h08);
    check_read(CTRL, 32'h0F, "CTRL after a single-bank write of 08 over 1F");
    register_write(CTRL, 32'h00);
    check_read(CTRL, 32'h00, "CTRL after a write of 00");
    register_write(CTRL, 32'h12);
    check_read(CTRL, 32'h10, "CTRL after a single-bank write of 12 over 00");
    register_write(CTRL, 32'h02);
    check_read(CTRL, 32'h00, "CTRL after a single-bank write of 02 over 10");
    if (probe)
      disabled_banks_probe();
    register_write(CTRL, 32'h03);
    check_read(CTRL, 32'h03, "CTRL after a two-bank write of 03");
    register_write(CTRL, 32'h1C);
    check_read(CTRL, 32'h1C, "CTRL after a three-bank write of 1C");
    register_write(CTRL, 32'h04);
    check_read(CTRL, 32'h0C, "CTRL after a single-bank write of 04 over 1C");
    register_write(CTRL, 32'h0F);
    check_read(CTRL, 32'h0F, "CTRL after a write of 0F");
  endtask

  // With every bank disabled a group is held for 100 cycles, then issues once two banks are enabled.
  task automatic disabled_banks_probe();
    longint issued;
    longint started;
    bit     taken;

    @(negedge clk);
    issued = pin_issued;
    started = clk_count;
    parked = 1;
    exact_latency = 0;
    offer_group(4'hF, 100, taken);
    while (clk_count < started + 100)
      @(negedge clk);
    if (pin_issued != issued)
      fail($sformatf("%0d micro-ops issued in 100 cycles with every bank disabled", pin_issued - issued));

    foreach (pending[i])
      if (pending[i].stuck) begin
        pending[i].stuck = 0;
        pending[i].due = clk_count + 200;
      end
    parked = 0;
    register_write(CTRL, 32'h0F);
    foreach (pending[i])
      if (pending[i].due > clk_count + 6)
        pending[i].due = clk_count + 6;
    if (!taken) begin
      while (!group_taken && clk_count < started + 400)
        @(negedge clk);
      if (!group_taken)
        fail("group held with every bank disabled not taken after a write of 0F");
      disp_valid = 4'b0;
    end
    wait_drained(20);
    if (pin_issued != issued + 4)
      fail($sformatf("%0d micro-ops issued after the banks were enabled, expected 4", pin_issued - issued));
    exact_latency = 1;
    $display("resets: group %s with every bank disabled, issued after a write of 0F",
             taken ? "taken and held in steering" : "refused");
  endtask

  // STATUS
  task automatic status_checks();
    logic [31:0] data;
    bit          done;

    // First access after a cfg reset, core running
    @(posedge cfg_clk);
    #(CFG_HALF_NS / 2);
    cfg_rst_n = 0;
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1;
    register_access(0, STATUS, 0, data, done, 200, 1);
    if (!done || data !== 32'h0)
      fail($sformatf("STATUS in the first cfg_clk cycle after a cfg reset gave %h (done %0d), core running", data, done));

    // First access after a cfg reset, core held in reset, then reads over a long core reset
    @(negedge clk);
    rst_n = 0;
    @(posedge cfg_clk);
    #(CFG_HALF_NS / 2);
    cfg_rst_n = 0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1;
    register_access(0, STATUS, 0, data, done, 200, 1);
    if (!done || data !== 32'h1)
      fail($sformatf("STATUS in the first cfg_clk cycle after a cfg reset gave %h (done %0d), core in reset", data, done));
    repeat (4)
      check_read(STATUS, 32'h1, "STATUS during a long core reset");
    @(negedge clk);
    rst_n = 1;
    present_group(4'($urandom_range(1, 15)), 60, 1);
    wait_drained(20);
    idle_checks("long core reset");

    // Core reset entirely inside a cfg reset is never seen
    @(posedge cfg_clk);
    #(CFG_HALF_NS / 2);
    cfg_rst_n = 0;
    repeat (2) @(posedge cfg_clk);
    core_reset_pulse(CORE_RESET_CYCLES, 1);
    repeat (4) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1;
    register_access(0, STATUS, 0, data, done, 200, 1);
    if (!done || data !== 32'h0)
      fail($sformatf("STATUS after a core reset inside a cfg reset gave %h (done %0d), expected 0", data, done));
    idle_checks("core reset inside a cfg reset");
  endtask

  // Back-to-back STATUS reads over core resets at swept clk and cfg_clk phases. check_status
  // holds each read to the core reset level outside the synchronizer window.
  task automatic status_sweep();
    logic [31:0] data;
    bit          stop;
    int          earlier [2];

    earlier = status_reads;
    for (int k = 0; k < 24; k++) begin
      stop = 0;
      cfg_slip_ns = $urandom_range(0, 1110) / 1000.0;
      fork
        while (!stop)
          register_read(STATUS, data);
        begin
          repeat (k % 9 + 20) @(negedge clk);
          rst_n = 0;
          repeat (CORE_RESET_CYCLES + 3 * (k % 4)) @(negedge clk);
          rst_n = 1;
          repeat (60) @(negedge clk);
          stop = 1;
        end
      join
    end
    $display("resets: STATUS sweep over 24 core resets: %0d reads with one legal value, %0d inside the synchronizer window",
             status_reads[0] - earlier[0], status_reads[1] - earlier[1]);
  endtask

  // STALLS ACROSS A CORE RESET
  // With every bank disabled, three groups fill steering and the dispatch queue and the fourth
  // stalls up to the reset. It is dropped some cycles into the reset, or held across its end.
  task automatic stalls_across_reset();
    logic [31:0] data;
    int          drops [6] = '{0, 1, 2, 3, 6, -1};
    int          taken_groups;
    bit          taken;

    foreach (drops[j]) begin
      register_write(CTRL, 32'h00);
      parked = 1;
      taken_groups = 0;
      taken = 1;
      while (taken && taken_groups < 6) begin
        offer_group(4'($urandom_range(1, 15)), 20, taken);
        taken_groups += taken;
      end
      if (taken_groups != 3)
        fail($sformatf("%0d groups taken with every bank disabled, expected 3", taken_groups));
      if (taken)
        continue;

      register_read(STALLS, data);
      if (data == 0)
        fail("STALLS 0 while a group stalls on the pins");

      repeat ($urandom_range(0, 9)) @(negedge clk);
      rst_n = 0;
      for (int n = 0; n < CORE_RESET_CYCLES; n++) begin
        if (n == drops[j])
          disp_valid = 4'b0;
        @(negedge clk);
      end
      parked = 0;
      rst_n = 1;

      if (drops[j] < 0) begin
        while (!group_taken && core_high < 10)
          @(negedge clk);
        if (!group_taken)
          fail("group held across the end of a core reset not taken");
        disp_valid = 4'b0;
        wait_drained(20);
        register_read(STALLS, data);
        if (data !== 32'd2)
          fail($sformatf("STALLS %0d after a stall held across a core reset, expected 2", data));
      end else begin
        repeat (10) @(negedge clk);
        register_read(STALLS, data);
        if (data !== 32'd0)
          fail($sformatf("STALLS %0d after a stall up to a core reset, group dropped %0d cycles into it, expected 0",
                         data, drops[j]));
      end
    end
  endtask

  // RESET TESTS
  task automatic resets_test();
    logic [31:0] data;
    bit          done;
    realtime     start;
    real         transfer_ns;
    int          write_points;
    int          read_points;

    checks_reset = 1;
    own_traffic = 1;

    // Both resets from time 0, released at their minimum. Verilator starts from zeros here;
    // signoff's gate-level runs repeat this from random and all-ones start states.
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1;
        present_group(4'($urandom_range(1, 15)), 60, 1);
        wait_drained(20);
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1;
        register_access(0, CTRL, 0, data, done, 200, 1);
        if (!done || data !== 32'h0F)
          fail($sformatf("power-up: first CTRL read gave %h (done %0d), expected 0F", data, done));
      end
    join
    wait_drained(20);
    idle_checks("power-up");
    $display("resets: power-up with both resets at their minimum done");

    // Core reset alone at its minimum, CTRL left at 0x10 so that the probe needs the reset value.
    register_write(CTRL, 32'h10);
    check_read(CTRL, 32'h10, "CTRL write");
    core_reset_pulse(CORE_RESET_CYCLES, 1);
    check_read(CTRL, 32'h0F, "CTRL after core reset");
    idle_checks("core reset alone");
    $display("resets: core reset alone done");

    // cfg reset alone at its minimum: the core keeps its state and keeps running.
    register_write(CTRL, 32'h1F);
    expect_ready_high = 1;
    fork
      cfg_reset_pulse(CFG_RESET_CYCLES);
      begin
        @(negedge cfg_clk);
        @(negedge clk);
        present_group(4'hF, 10, 1);
        wait_drained(20);
      end
    join
    register_access(0, CTRL, 0, data, done, 200);
    if (!done || data !== 32'h1F)
      fail($sformatf("first CTRL read after cfg reset gave %h (done %0d), expected 1F", data, done));
    expect_ready_high = 0;
    check_read(ISSUED, 32'(pin_issued), "ISSUED across a cfg reset");
    register_write(CTRL, 32'h0F);
    $display("resets: cfg reset alone done");

    // Both together at their minimum.
    @(negedge clk);
    rst_n = 0;
    cfg_rst_n = 0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1;
        present_group(4'($urandom_range(1, 15)), 60, 1);
        wait_drained(20);
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1;
        register_access(0, CTRL, 0, data, done, 200, 1);
        if (!done || data !== 32'h0F)
          fail($sformatf("both resets: first CTRL read gave %h (done %0d), expected 0F", data, done));
      end
    join
    idle_checks("both resets");
    $display("resets: both resets together done");

    long_core_reset();
    $display("resets: accesses held over a long core reset done");

    ctrl_masks(1);
    $display("resets: CTRL single-bank masks done");

    status_checks();
    status_sweep();
    $display("resets: STATUS around cfg and core resets done");

    stalls_across_reset();
    $display("resets: STALLS across a core reset done");

    // Length of one undisturbed core-side transfer
    start = $realtime;
    register_write(CTRL, 32'h0F);
    transfer_ns = reg_t_done - reg_t_req;
    write_points = int'(transfer_ns / period_ns) + 12;
    read_points = write_points;
    $display("resets: a CTRL write takes %.1f ns, sweeping %0d core reset points", transfer_ns, write_points);

    for (int k = 0; k < write_points; k++)
      core_reset_in_transfer(1, k);
    for (int k = 0; k < read_points; k++)
      core_reset_in_transfer(0, k);
    $display("resets: core reset in each clk cycle of a write and a read done: %0d acknowledged before the reset, %0d writes kept, %0d cleared by the reset, %0d reads of the old value, %0d of the reset value",
             sweep_before, write_outcomes[1], write_outcomes[0], read_outcomes[0], read_outcomes[1]);

    for (int k = -30; k <= 20; k += 2) begin
      long_reset_in_transfer(1, k);
      long_reset_in_transfer(0, k);
    end
    $display("resets: long core reset from 30 clk cycles before to 20 after a write and a read done: %0d requests made during the reset",
             long_inside);

    for (int j = 0; j < int'(transfer_ns / (2 * CFG_HALF_NS)) + 3; j++) begin
      cfg_reset_in_transfer(1, j);
      cfg_reset_in_transfer(0, j);
    end
    $display("resets: cfg reset in each cfg_clk cycle of a write and a read done");

    traffic_resets();
    $display("resets: resets in mid-traffic done");
  endtask

  task automatic long_core_reset();
    logic [31:0] data;
    bit          done;
    realtime     released;

    // STATUS shows the reset, a cfg-side address is still answered, a core-side write waits.
    @(negedge clk);
    rst_n = 0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    repeat (4) @(posedge cfg_clk);
    check_read(STATUS, 32'h1, "STATUS during core reset");
    check_read(6'h3F, 32'h0, "unmapped address during core reset");
    fork
      begin
        register_access(1, CTRL, 32'h1E, data, done, 200);
        if (!done)
          fail("CTRL write held over a core reset did not complete");
        if (reg_t_ack < released)
          fail("CTRL write acknowledged while the core was in reset");
      end
      begin
        released = 1.0e9;
        repeat (12) @(posedge cfg_clk);
        @(negedge clk);
        released = $realtime;
        rst_n = 1;
        present_group(4'($urandom_range(1, 15)), 60, 1);
        wait_drained(20);
      end
    join
    check_read(CTRL, 32'h1E, "CTRL written during a core reset");
    check_read(STATUS, 32'h0, "STATUS once the held access is acknowledged");

    // A read held over the reset returns the value that the reset leaves.
    @(negedge clk);
    rst_n = 0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    repeat (4) @(posedge cfg_clk);
    fork
      begin
        register_access(0, CTRL, 0, data, done, 200);
        if (!done || data !== 32'h0F)
          fail($sformatf("CTRL read held over a core reset gave %h (done %0d), expected 0F", data, done));
        if (reg_t_ack < released)
          fail("CTRL read acknowledged while the core was in reset");
      end
      begin
        released = 1.0e9;
        repeat (12) @(posedge cfg_clk);
        @(negedge clk);
        released = $realtime;
        rst_n = 1;
      end
    join
  endtask

  // Core reset at clk offset k from the request of a CTRL write (0x0F to 0x1E) or read (of 0x10).
  task automatic core_reset_in_transfer(input bit write, input int k);
    logic [31:0] data;
    logic [31:0] written;
    bit          done;
    realtime     fall;
    realtime     rise;
    realtime     acked;
    logic [31:0] swept;
    string       what;

    written = 32'h1E;
    what = $sformatf("core reset %0d clk cycles into a CTRL %s", k, write ? "write" : "read");
    register_write(CTRL, write ? 32'h0F : 32'h10);
    cfg_slip_ns = 0.3137;
    fork
      begin
        register_access(write, CTRL, written, data, done, 200);
        acked = reg_t_ack;
        if (!done)
          fail({what, ": access did not complete"});
      end
      begin
        wait (reg_req === 1'b1);
        @(negedge clk);
        repeat (k) @(negedge clk);
        fall = $realtime;
        rst_n = 0;
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rise = $realtime;
        rst_n = 1;
        present_group(4'($urandom_range(1, 15)), 60, 1);
        wait_drained(20);
      end
    join
    if (!done)
      return;

    // The reset lands before the access reaches the core (performed after it) or after (performed,
    // acknowledged, then cleared by the reset). Only an access acknowledged before rst_n fell has
    // one outcome. An acknowledge during the reset must belong to an access that the core had
    // already performed, so it comes within RACE_NS of the reset's start.
    if (acked > fall + RACE_NS && acked < rise)
      fail({what, ": acknowledged during the core reset"});

    swept = data;
    if (!write) begin
      if (acked < fall && data !== 32'h10)
        fail($sformatf("%s: read %h before the reset, expected 10", what, data));
      else if (data !== 32'h10 && data !== 32'h0F)
        fail($sformatf("%s: read %h, torn between 10 and 0F", what, data));
    end

    register_read(CTRL, data);
    if (acked < fall || !write) begin
      if (data !== 32'h0F)
        fail($sformatf("%s: CTRL %h after the reset, expected 0F", what, data));
    end else if (data !== written && data !== 32'h0F) begin
      fail($sformatf("%s: CTRL %h, expected %h or 0F", what, data, written));
    end
    if (acked < fall)
      sweep_before++;
    else if (write)
      write_outcomes[data == written]++;
    else
      read_outcomes[swept == 32'h0F]++;
  endtask

  // Long core reset with the request of a CTRL write (0x0F to 0x1E) or read (of 0x10) raised k clk
  // cycles after rst_n falls, or -k cycles before it. The read hold register is loaded with 0x13
  // first, which no outcome of the read may return. A request made once the core logic is in reset
  // waits for its end and is then performed.
  task automatic long_reset_in_transfer(input bit write, input int k);
    logic [31:0] data;
    logic [31:0] after;
    bit          done;
    realtime     fall;
    realtime     rise;
    realtime     acked;
    realtime     requested;
    string       what;

    what = $sformatf("long core reset %0d clk cycles from the request of a CTRL %s", k, write ? "write" : "read");
    register_write(CTRL, 32'h13);
    check_read(CTRL, 32'h13, {what, ": CTRL before the reset"});
    register_write(CTRL, write ? 32'h0F : 32'h10);
    @(negedge clk);
    fall = 1.0e9;
    rise = 1.0e9;
    fork
      begin
        repeat (k > 0 ? k : 0) @(negedge clk);
        register_access(write, CTRL, 32'h1E, data, done, 400);
        acked = reg_t_ack;
        requested = reg_t_req;
      end
      begin
        repeat (k < 0 ? -k : 0) @(negedge clk);
        fall = $realtime;
        rst_n = 0;
        repeat (LONG_RESET_CYCLES) @(negedge clk);
        rise = $realtime;
        rst_n = 1;
      end
    join
    if (!done) begin
      fail({what, ": access did not complete"});
      return;
    end

    // The core logic is in reset from three clk edges after rst_n falls.
    if (requested > fall + 3 * period_ns && requested < rise) begin
      long_inside++;
      if (acked < rise)
        fail($sformatf("%s: requested at %t inside the reset, acknowledged at %t before its end at %t",
                       what, requested, acked, rise));
    end
    if (acked > fall + RACE_NS && acked < rise)
      fail($sformatf("%s: acknowledged at %t during the core reset", what, acked));

    // Acknowledged before the end of the reset: performed before it. After: performed after it.
    register_read(CTRL, after);
    if (write && after !== (acked < rise ? 32'h0F : 32'h1E))
      fail($sformatf("%s: CTRL %h after a write acknowledged at %t, reset %t to %t", what, after, acked, fall, rise));
    if (!write && data !== (acked < rise ? 32'h10 : 32'h0F))
      fail($sformatf("%s: read %h, acknowledged at %t, reset %t to %t", what, data, acked, fall, rise));
  endtask

  // cfg reset from cfg_clk cycle j of a CTRL write of 0x1F or of a read of OCCUPANCY.
  task automatic cfg_reset_in_transfer(input bit write, input int j);
    logic [31:0] swept_data;
    logic [31:0] data;
    bit          swept_done;
    bit          acknowledged;
    bit          done;
    string       what;

    what = $sformatf("cfg reset %0d cfg_clk cycles into a %s", j, write ? "CTRL write" : "OCCUPANCY read");
    register_write(CTRL, write ? 32'h0F : 32'h1F);
    cfg_slip_ns = 1.7071;
    expect_ready_high = 1;
    fork
      begin
        register_access(write, write ? CTRL : OCCUPANCY, 32'h1F, swept_data, swept_done, 200);
        acknowledged = reg_t_ack != 0;
      end
      begin
        wait (reg_req === 1'b1);
        repeat (j) @(posedge cfg_clk);
        cfg_reset_pulse(CFG_RESET_CYCLES);
        register_access(0, CTRL, 0, data, done, 200);
        if (!done)
          fail({what, ": first access after the reset did not complete"});
        else if (write && acknowledged && data !== 32'h1F)
          fail($sformatf("%s: CTRL %h after an acknowledged write of 1F", what, data));
        else if (write && data !== 32'h1F && data !== 32'h0F)
          fail($sformatf("%s: CTRL %h, expected 0F or 1F", what, data));
        else if (!write && data !== 32'h1F)
          fail($sformatf("%s: CTRL read %h, expected 1F", what, data));
      end
      begin
        @(negedge clk);
        present_group(4'($urandom_range(1, 15)), 10, 1);
        wait_drained(20);
      end
    join
    register_write(CTRL, 32'h1E);
    check_read(CTRL, 32'h1E, {what, ": write and read after the reset"});
    expect_ready_high = 0;
  endtask

  // Groups of ready micro-ops in most cycles, with a core reset and then a cfg reset under them.
  task automatic traffic_resets();
    bit stop;
    stop = 0;
    register_write(CTRL, 32'h0F);
    exact_latency = 0;
    fork
      begin
        while (!stop) begin
          present_group(4'($urandom_range(1, 15)), 80, 0);
          if ($urandom_range(0, 3) == 0)
            @(negedge clk);
        end
      end
      begin
        repeat (40) @(negedge clk);
        rst_n = 0;
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1;
        repeat (60) @(negedge clk);
        cfg_reset_pulse(CFG_RESET_CYCLES);
        check_read(CTRL, 32'h0F, "CTRL after a cfg reset in mid-traffic");
        check_issued("ISSUED in mid-traffic");
        repeat (40) @(negedge clk);
        stop = 1;
      end
    join
    wait_drained(20);
    exact_latency = 1;
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    $display("ERROR %t: watchdog, run did not finish", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    string text;
    realtime started;
    int period_ps;

    $timeformat(-9, 3, " ns", 12);
    errors = 0;
    clk_count = 0;
    cfg_count = 0;
    pin_issued = 0;
    core_resets = 0;
    core_low = 0;
    core_high = 0;
    core_last_low = 0;
    cfg_low = 0;
    cfg_high = 0;
    cfg_last_low = 0;
    cfg_ready = 0;
    core_ready = 0;
    checks_reset = 0;
    own_traffic = 0;
    exact_latency = 1;
    expect_ready_high = 0;
    group_taken = 0;
    reg_lock = 0;
    reg_prev_req = 0;
    reg_prev_ack = 0;
    reg_acked = 0;
    reg_prev_rdata = 0;
    next_id = 1;
    uops_checked = 0;
    write_outcomes = '{0, 0};
    sweep_before = 0;
    long_inside = 0;
    read_outcomes = '{0, 0};
    accesses = 0;
    cfg_slip_ns = 0.0;
    parked = 0;
    status_log(1);
    status_reads = '{0, 0};

    clk = 0;
    cfg_clk = 0;
    rst_n = 0;
    cfg_rst_n = 0;
    disp_valid = 0;
    disp_uop = 0;
    ld_valid = 0;
    ld_tag = 0;
    ld_cancel = 0;
    cpl_valid = 0;
    cpl_tag = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_en = 0;
    scan_in = 0;

    period_ns = 1.111;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    period_ps = int'(period_ns * 1000.0);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;

    fork
      forever begin
        #(clk_low_ns);
        clk = 1;
        #(clk_high_ns);
        clk = 0;
      end
      begin
        #(CFG_PHASE_NS);
        forever begin
          cfg_clk = 1;
          #(CFG_HALF_NS);
          cfg_clk = 0;
          #(CFG_HALF_NS + cfg_slip_ns);
          cfg_slip_ns = 0.0;
        end
      end
    join_none

    started = $realtime;
    case (test_name)
      "workload", "chains", "crossbank", "inflight", "wbuf", "banks", "disable", "core_reset":
        vector_test({"tests/cases/", test_name, ".vec"});
      "random":
        vector_test($sformatf("tests/cases/random_%0d.vec", seed));
      "regport":
        regport_test();
      "resets":
        resets_test();
      default:
        fail({"unknown test ", test_name});
    endcase

    $display("%s: %0d clk cycles, %t simulated, %0d register accesses, %0d micro-ops checked, %0d errors",
             test_name, clk_count, $realtime - started, accesses, uops_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
