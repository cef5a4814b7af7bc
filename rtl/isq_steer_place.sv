// Bank choice of the six steering candidates, each seeing the placements before it.
module isq_steer_place
  import isq_pkg::*;
#(
  localparam int CANDS = SLOTS
) (
  input  logic [BANKS-1:0][CREDIT_W-1:0] credit,
  input  logic [BANKS-1:0][1:0]          pending,    // bus slots driven to the bank now
  input  logic [BANKS-1:0]               enable,
  input  logic [CANDS-1:0]               active,     // needs a bank; lane 1 only with lane 0
  input  logic [CANDS-1:0]               reserve,
  input  logic [CANDS-1:0]               prefer,
  input  logic [CANDS-1:0][1:0]          pref_bank,  // producer's bank from earlier cycles
  input  logic [CANDS-1:0][CANDS-1:0]    pref_cand,  // active older candidate that is the producer
  input  logic [CANDS-1:0][1:0]          allowed,    // issue ports allowed, 00 already taken as 11
  input  logic [BANKS-1:0]               last_port,  // port of each bank's last placement
  output logic [CANDS-1:0][BANKS-1:0]    pick,       // one-hot; group slots hold only with group_ok
  output logic [CANDS-1:0]               port,       // bound issue port of each placed candidate
  output logic                           group_ok    // every active group slot is placed
);

  // The credit arrives late, so nothing waits on it but a few flags. A group is placed whole
  // or not at all, so each group slot is worked out for every bank that the active slots before
  // it can have taken, assuming all of them were placed, and the real picks choose among these.
  // A lane that is not placed leaves no bank for any group slot, so the lanes are taken as placed.

  localparam int GROUP = CANDS - LANES;

  // FLAGS
  // above[b][x]: bank b is enabled and has more than x free entries.
  // ahead[a][b][d]: free_a - free_b >= d - 1, so bank a goes first when a has taken d - 1 more.
  // Each compares the late credits with the early pending counts folded into a constant that
  // is chosen after the compare.
  logic [BANKS-1:0][4:0]              credit_above;   // credit_b > v
  logic [BANKS-1:0][2:0]              above;
  logic [BANKS-1:0][BANKS-1:0][6:0]   credit_ahead;   // credit_a - credit_b >= e - 3
  logic [BANKS-1:0][BANKS-1:0][2:0]   ahead;
  logic [BANKS-1:0][BANKS-1:0][6:0]   credit_diff;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int v = 0; v < 5; v++) begin
        credit_above[b][v] = credit[b] > CREDIT_W'(v);
      end
      for (int x = 0; x < 3; x++) begin
        above[b][x] = enable[b] & credit_above[b][int'(pending[b]) + x];
      end
    end
    for (int a = 0; a < BANKS; a++) begin
      for (int b = 0; b < BANKS; b++) begin
        credit_diff[a][b] = {2'b0, credit[a]} - {2'b0, credit[b]};
        for (int e = 0; e < 7; e++) begin
          credit_ahead[a][b][e] = $signed(credit_diff[a][b]) >= $signed(7'(e - 3));
        end
        for (int d = 0; d < 3; d++) begin
          ahead[a][b][d] = credit_ahead[a][b][d + 2 + int'(pending[a]) - int'(pending[b])];
        end
      end
    end
  end

  // most free available bank, lowest index on a tie
  function automatic logic [BANKS-1:0] most_free(input logic [BANKS-1:0] avail,
                                                 input logic [BANKS-1:0][BANKS-1:0] beats);
    logic [BANKS-1:0] win;
    for (int b = 0; b < BANKS; b++) begin
      win[b] = avail[b];
      for (int a = 0; a < BANKS; a++) begin
        if (a != b && avail[a] && !beats[b][a]) begin
          win[b] = 1'b0;
        end
      end
    end
    return win;
  endfunction

  // LANES
  // Lane 0 takes the first entry in order of free count and lane 1 the second, so the lanes
  // are read off the order instead of placed one after the other.
  logic [BANKS-1:0][BANKS-1:0]        first_beats;    // [b][a]: b's first entry goes ahead of a's
  logic [BANKS-1:0][BANKS-1:0]        second_beats;   // [b][a]: b's second entry goes ahead of a's first
  logic [BANKS-1:0]                   lane0_avail;
  logic [BANKS-1:0]                   lane0_pick;
  logic [BANKS-1:0]                   lane1_pick;
  logic [BANKS-1:0]                   top_first;      // bank's first entry is one of the top two
  logic [BANKS-1:0]                   top_second;     // bank's second entry is one of the top two
  logic [BANKS-1:0][BANKS-1:0]        over_first;     // [b][x]: x's first entry goes ahead of b's
  logic [BANKS-1:0][BANKS-1:0]        over_both;      // [b][x]: so does x's second entry
  logic                               lane0_ok;
  logic                               lane1_ok;
  logic                               lanes_ok;
  logic [1:0]                         lane_n;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int a = 0; a < BANKS; a++) begin
        first_beats[b][a] = (b < a) ? ahead[b][a][1] : ~ahead[a][b][1];
        second_beats[b][a] = (b < a) ? ahead[b][a][2] : ~ahead[a][b][0];
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      lane0_avail[b] = above[b][0];
    end
    lane0_pick = most_free(lane0_avail, first_beats);
    for (int b = 0; b < BANKS; b++) begin
      top_second[b] = lane0_pick[b] & above[b][1];
      for (int x = 0; x < BANKS; x++) begin
        over_first[b][x] = (x != b) & above[x][0] & first_beats[x][b];
        over_both[b][x] = over_first[b][x] & above[x][1] & second_beats[x][b];
        if (x != b && above[x][0] && !second_beats[b][x]) begin
          top_second[b] = 1'b0;
        end
      end
      top_first[b] = above[b][0] & ~(|over_both[b]) & ($countones(over_first[b]) <= 1);
    end
    for (int b = 0; b < BANKS; b++) begin
      lane1_pick[b] = top_second[b] | (top_first[b] & ~lane0_pick[b] & ~(|top_second));
    end
    lane0_ok = |lane0_pick;
    lane1_ok = |lane1_pick;
    lanes_ok = (~active[0] | lane0_ok) & (~active[1] | lane1_ok);
    lane_n = {1'b0, active[0]} + {1'b0, active[1]};
  end

  // lanes' entries in each bank, one-hot: none, one
  logic [BANKS-1:0]                   lane_none;
  logic [BANKS-1:0]                   lane_one;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (lane_n == 2'd2) begin
        lane_none[b] = ~top_first[b];
        lane_one[b] = top_first[b] & ~top_second[b];
      end else begin
        lane_none[b] = ~(active[0] & lane0_pick[b]);
        lane_one[b] = active[0] & lane0_pick[b];
      end
    end
  end

  // COMPACTED GROUP
  // Group slot order without the slots that need no bank, so that every history is one bank
  // for each slot before.
  logic [GROUP-1:0][GROUP-1:0]        slot_of;    // [i][k]: active slot k is the i-th
  logic [GROUP-1:0]                   c_reserve;
  logic [GROUP-1:0]                   c_prefer;
  logic [GROUP-1:0][BANKS-1:0]        c_static;   // producer's bank, one-hot
  logic [GROUP-1:0][LANES-1:0]        c_lane;     // producer is a lane
  logic [GROUP-1:0][GROUP-1:0]        c_older;    // producer is the j-th active slot
  logic [GROUP-1:0][1:0]              c_allowed;
  logic [2:0]                         count;
  logic [2:0]                         group_n;

  always_comb begin
    slot_of = '0;
    count = '0;
    for (int k = 0; k < GROUP; k++) begin
      if (active[LANES+k]) begin
        slot_of[count[1:0]][k] = 1'b1;
      end
      count = count + {2'b0, active[LANES+k]};
    end
    group_n = count;
  end

  always_comb begin
    c_reserve = '0;
    c_prefer = '0;
    c_static = '0;
    c_lane = '0;
    c_older = '0;
    c_allowed = '0;
    for (int i = 0; i < GROUP; i++) begin
      for (int k = 0; k < GROUP; k++) begin
        if (slot_of[i][k]) begin
          c_reserve[i] = reserve[LANES+k];
          c_allowed[i] = allowed[LANES+k];
          c_prefer[i] = prefer[LANES+k];
          c_static[i][pref_bank[LANES+k]] = 1'b1;
          c_lane[i] = pref_cand[LANES+k][LANES-1:0];
          for (int j = 0; j < GROUP; j++) begin
            for (int m = 0; m < GROUP; m++) begin
              if (slot_of[j][m] && pref_cand[LANES+k][LANES+m]) begin
                c_older[i][j] = 1'b1;
              end
            end
          end
        end
      end
    end
  end

  // BANK STATE PER HISTORY
  // avail_h[b][t][r]: bank b is available after t group picks into it, at reserve r.
  // beats_h[a][b][t]: a goes ahead of b when a has taken t - 1 more group picks than b.
  logic [BANKS-1:0][1:0][1:0]         avail_h;
  logic [BANKS-1:0][BANKS-1:0][2:0]   beats_h;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < 2; r++) begin
        avail_h[b][0][r] = (lane_none[b] & above[b][r]) | (lane_one[b] & above[b][1 + r]);
        avail_h[b][1][r] = lane_none[b] & above[b][1 + r];
      end
    end
    for (int a = 0; a < BANKS; a++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int t = 0; t < 3; t++) begin
          beats_h[a][b][t] = 1'b0;
          if (t >= 1) begin
            beats_h[a][b][t] = beats_h[a][b][t] | (lane_none[a] & lane_one[b] & ahead[a][b][t - 1]);
          end
          if (t <= 1) begin
            beats_h[a][b][t] = beats_h[a][b][t] | (lane_one[a] & lane_none[b] & ahead[a][b][t + 1]);
          end
          beats_h[a][b][t] = beats_h[a][b][t] | (lane_none[a] & lane_none[b] & ahead[a][b][t])
                           | (lane_one[a] & lane_one[b] & ahead[a][b][t]);
        end
      end
    end
  end

  // one group slot for one history of earlier picks
  function automatic logic [BANKS-1:0] choose(input int depth, input int hist [GROUP],
                                              input logic rsv, input logic pref,
                                              input logic [BANKS-1:0] pref_static,
                                              input logic [LANES-1:0] pref_lane,
                                              input logic [GROUP-1:0] pref_older,
                                              input logic [BANKS-1:0] lane0,
                                              input logic [BANKS-1:0] lane1,
                                              input logic [BANKS-1:0][1:0][1:0] av_h,
                                              input logic [BANKS-1:0][BANKS-1:0][2:0] bt_h);
    int taken [BANKS];
    logic [BANKS-1:0] avail;
    logic [BANKS-1:0][BANKS-1:0] beats;
    logic [BANKS-1:0] want;
    for (int b = 0; b < BANKS; b++) begin
      taken[b] = 0;
    end
    for (int t = 0; t < depth; t++) begin
      taken[hist[t]] = taken[hist[t]] + 1;
    end
    for (int b = 0; b < BANKS; b++) begin
      avail[b] = (taken[b] < 2) ? av_h[b][taken[b] % 2][rsv] : 1'b0;
      for (int a = 0; a < BANKS; a++) begin
        if (taken[b] - taken[a] + 1 < 0 || taken[b] - taken[a] + 1 > 2) begin
          beats[b][a] = 1'b0;
        end else if (b < a) begin
          beats[b][a] = bt_h[b][a][taken[b] - taken[a] + 1];
        end else begin
          beats[b][a] = ~bt_h[a][b][taken[a] - taken[b] + 1];
        end
      end
    end
    want = pref_static;
    if (pref_lane[0]) begin
      want = lane0;
    end
    if (pref_lane[1]) begin
      want = lane1;
    end
    for (int j = 0; j < depth; j++) begin
      if (pref_older[j]) begin
        want = '0;
        want[hist[j]] = 1'b1;
      end
    end
    if (pref && |(want & avail)) begin
      return want & avail;
    end
    return most_free(avail, beats);
  endfunction

  // EVERY HISTORY
  logic [BANKS-1:0]                                      eval0;
  logic [BANKS-1:0][BANKS-1:0]                           eval1;
  logic [BANKS-1:0][BANKS-1:0][BANKS-1:0]                eval2;
  logic [BANKS-1:0][BANKS-1:0][BANKS-1:0][BANKS-1:0]     eval3;

  always_comb begin
    int hist [GROUP];
    for (int t = 0; t < GROUP; t++) begin
      hist[t] = 0;
    end
    eval0 = choose(0, hist, c_reserve[0], c_prefer[0], c_static[0], c_lane[0], c_older[0],
                   lane0_pick, lane1_pick, avail_h, beats_h);
    for (int h0 = 0; h0 < BANKS; h0++) begin
      hist[0] = h0;
      eval1[h0] = choose(1, hist, c_reserve[1], c_prefer[1], c_static[1], c_lane[1], c_older[1],
                         lane0_pick, lane1_pick, avail_h, beats_h);
      for (int h1 = 0; h1 < BANKS; h1++) begin
        hist[1] = h1;
        eval2[h0][h1] = choose(2, hist, c_reserve[2], c_prefer[2], c_static[2], c_lane[2],
                               c_older[2], lane0_pick, lane1_pick, avail_h, beats_h);
        for (int h2 = 0; h2 < BANKS; h2++) begin
          hist[2] = h2;
          eval3[h0][h1][h2] = choose(3, hist, c_reserve[3], c_prefer[3], c_static[3], c_lane[3],
                                     c_older[3], lane0_pick, lane1_pick, avail_h, beats_h);
        end
      end
    end
  end

  // PORT BINDING
  // A bank takes two micro-ops at most, so a group slot shares its bank with one lane or one
  // earlier group slot at most. Its port is worked out for every history beside its pick.
  function automatic logic port_after(input logic [1:0] ports, input logic previous);
    return ~ports[0] | (ports[1] & ~previous);
  endfunction

  logic                               lane0_port;
  logic                               lane1_port;
  logic [BANKS-1:0]                   lane_port;      // port of the one lane in the bank

  always_comb begin
    lane0_port = 1'b0;
    lane1_port = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (lane0_pick[b]) begin
        lane0_port = port_after(allowed[0], last_port[b]);
      end
      if (lane1_pick[b]) begin
        lane1_port = port_after(allowed[1], lane0_pick[b] ? port_after(allowed[0], last_port[b]) : last_port[b]);
      end
      lane_port[b] = lane0_pick[b] ? port_after(allowed[0], last_port[b]) : port_after(allowed[1], last_port[b]);
    end
  end

  // port of group slot i in bank b after history hist
  function automatic logic port_in(input int depth, input int hist [GROUP], input int b,
                                   input logic [GROUP-1:0][1:0] ports, input logic lane_in,
                                   input logic lane_prev, input logic last);
    logic result;
    result = port_after(ports[depth], lane_in ? lane_prev : last);
    for (int j = 0; j < depth; j++) begin
      if (hist[j] == b) begin
        result = port_after(ports[depth], port_after(ports[j], last));
      end
    end
    return result;
  endfunction

  logic                                        port0;
  logic [BANKS-1:0]                            port1;
  logic [BANKS-1:0][BANKS-1:0]                 port2;
  logic [BANKS-1:0][BANKS-1:0][BANKS-1:0]      port3;

  always_comb begin
    int hist [GROUP];
    for (int t = 0; t < GROUP; t++) begin
      hist[t] = 0;
    end
    port0 = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (eval0[b]) begin
        port0 = port_in(0, hist, b, c_allowed, lane_one[b], lane_port[b], last_port[b]);
      end
    end
    for (int h0 = 0; h0 < BANKS; h0++) begin
      hist[0] = h0;
      port1[h0] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (eval1[h0][b]) begin
          port1[h0] = port_in(1, hist, b, c_allowed, lane_one[b], lane_port[b], last_port[b]);
        end
      end
      for (int h1 = 0; h1 < BANKS; h1++) begin
        hist[1] = h1;
        port2[h0][h1] = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          if (eval2[h0][h1][b]) begin
            port2[h0][h1] = port_in(2, hist, b, c_allowed, lane_one[b], lane_port[b], last_port[b]);
          end
        end
        for (int h2 = 0; h2 < BANKS; h2++) begin
          hist[2] = h2;
          port3[h0][h1][h2] = 1'b0;
          for (int b = 0; b < BANKS; b++) begin
            if (eval3[h0][h1][h2][b]) begin
              port3[h0][h1][h2] = port_in(3, hist, b, c_allowed, lane_one[b], lane_port[b], last_port[b]);
            end
          end
        end
      end
    end
  end

  // RESOLVE
  // The later picks are worked out for each bank that the first group slot can take, and the
  // first pick selects at the end. This keeps the wide selects off the first pick, which
  // settles while the others are still being chosen. Ports follow the same selects.
  logic [GROUP-1:0][BANKS-1:0]                  c_pick;
  logic [GROUP-1:0]                             c_port;
  logic [BANKS-1:0][BANKS-1:0]                  pick1_if;    // [h0]: second pick if the first is h0
  logic [BANKS-1:0][BANKS-1:0]                  pick2_if;
  logic [BANKS-1:0][BANKS-1:0]                  pick3_if;
  logic [BANKS-1:0][BANKS-1:0][BANKS-1:0]       pick3_if2;   // [h0][c]: fourth pick if the third is c
  logic [BANKS-1:0]                             port1_if;
  logic [BANKS-1:0]                             port2_if;
  logic [BANKS-1:0]                             port3_if;
  logic [BANKS-1:0][BANKS-1:0]                  port3_if2;

  always_comb begin
    for (int h0 = 0; h0 < BANKS; h0++) begin
      pick1_if[h0] = eval1[h0];
      port1_if[h0] = port1[h0];
      pick2_if[h0] = '0;
      port2_if[h0] = 1'b0;
      pick3_if2[h0] = '0;
      port3_if2[h0] = '0;
      for (int h1 = 0; h1 < BANKS; h1++) begin
        if (pick1_if[h0][h1]) begin
          pick2_if[h0] = pick2_if[h0] | eval2[h0][h1];
          port2_if[h0] = port2_if[h0] | port2[h0][h1];
          for (int h2 = 0; h2 < BANKS; h2++) begin
            pick3_if2[h0][h2] = pick3_if2[h0][h2] | eval3[h0][h1][h2];
            port3_if2[h0][h2] = port3_if2[h0][h2] | port3[h0][h1][h2];
          end
        end
      end
      pick3_if[h0] = '0;
      port3_if[h0] = 1'b0;
      for (int h2 = 0; h2 < BANKS; h2++) begin
        if (pick2_if[h0][h2]) begin
          pick3_if[h0] = pick3_if[h0] | pick3_if2[h0][h2];
          port3_if[h0] = port3_if[h0] | port3_if2[h0][h2];
        end
      end
    end
    c_pick[0] = eval0;
    c_port[0] = port0;
    c_pick[1] = '0;
    c_pick[2] = '0;
    c_pick[3] = '0;
    c_port[3:1] = '0;
    for (int h0 = 0; h0 < BANKS; h0++) begin
      if (c_pick[0][h0]) begin
        c_pick[1] = c_pick[1] | pick1_if[h0];
        c_pick[2] = c_pick[2] | pick2_if[h0];
        c_pick[3] = c_pick[3] | pick3_if[h0];
        c_port[1] = c_port[1] | port1_if[h0];
        c_port[2] = c_port[2] | port2_if[h0];
        c_port[3] = c_port[3] | port3_if[h0];
      end
    end
  end

  // GROUP PLACED
  // Every placement at reserve 0 takes one unit of the reserve-0 capacity, min(2, free), and
  // every placement at reserve 1 one unit of min(2, free - 1). A placement at reserve 0 takes
  // a reserve-1 unit too, unless it is a preference into a bank with one free entry, or no
  // reserve-1 unit is left. Without a preference among the reserve-0 group slots the group is
  // placed exactly when the capacities cover the counts. The reserve turns on behind a slot
  // bound for the buffer, so the other case has at most three active slots, and it takes the
  // found bits of the first three picks.
  logic [3:0]                         capacity0;
  logic [3:0]                         capacity1;
  logic [2:0]                         group_r0;     // active group slots at reserve 0
  logic [2:0]                         group_r1;
  logic                               mixed;
  logic                               fast_ok;
  logic                               picked_ok;
  logic [BANKS-1:0]                   found_if;     // [h0]: the second and third slots find banks

  always_comb begin
    capacity0 = '0;
    capacity1 = '0;
    for (int b = 0; b < BANKS; b++) begin
      capacity0 = capacity0 + {3'b0, above[b][0]} + {3'b0, above[b][1]};
      capacity1 = capacity1 + {3'b0, above[b][1]} + {3'b0, above[b][2]};
    end
    group_r0 = '0;
    group_r1 = '0;
    mixed = 1'b0;
    for (int i = 0; i < GROUP; i++) begin
      if (3'(i) < group_n) begin
        if (c_reserve[i]) begin
          group_r1 = group_r1 + 3'd1;
        end else begin
          group_r0 = group_r0 + 3'd1;
          mixed = mixed | c_prefer[i];
        end
      end
    end
    mixed = mixed & (group_r1 != 3'd0);
    fast_ok = ({2'b0, lane_n} + {1'b0, group_r0} <= capacity0)
            & ((group_r1 == 3'd0) | ({2'b0, lane_n} + {1'b0, group_r0} + {1'b0, group_r1} <= capacity1));
    for (int h0 = 0; h0 < BANKS; h0++) begin
      found_if[h0] = (group_n <= 3'd1) | (|eval1[h0]);
      if (group_n > 3'd2) begin
        found_if[h0] = found_if[h0] & (|pick2_if[h0]);
      end
    end
    picked_ok = lanes_ok & (|(eval0 & found_if));
    group_ok = (group_n == 3'd0) | (mixed ? picked_ok : fast_ok);
  end

  // OUTPUTS
  always_comb begin
    pick[0] = active[0] ? lane0_pick : '0;
    pick[1] = active[1] ? lane1_pick : '0;
    port[0] = lane0_port;
    port[1] = lane1_port;
    for (int k = 0; k < GROUP; k++) begin
      pick[LANES+k] = '0;
      port[LANES+k] = 1'b0;
      for (int i = 0; i < GROUP; i++) begin
        if (slot_of[i][k]) begin
          pick[LANES+k] = c_pick[i];
          port[LANES+k] = c_port[i];
        end
      end
    end
  end

endmodule
