// Steer partition: dispatch queue, scoreboard, steering into the banks and the waiting buffer.
module isq_steer
  import isq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [3:0]                   scan_in,
  output logic [3:0]                   scan_out,

  input  logic [DISP_W-1:0]            disp_valid,
  input  logic [DISP_W*UOP_W-1:0]      disp_uop,
  output logic                         disp_ready,

  output logic [BANKS*SLOTS-1:0]       alloc_valid,
  output logic [SLOTS-1:0]             alloc_port,
  output logic [2*SLOTS-1:0]           alloc_ready,
  output logic [4*SLOTS-1:0]           alloc_shadow,
  output logic [SLOTS*UOP_W-1:0]       alloc_uop,

  input  logic [WAKE_N-1:0]            wake_valid,
  input  logic [WAKE_N*TAG_W-1:0]      wake_tag,
  input  logic [2*WAKE_N-1:0]          wake_shadow,
  input  logic [1:0]                   ld_valid,
  input  logic [2*TAG_W-1:0]           ld_tag,
  input  logic                         ld_cancel,
  input  logic [1:0]                   cpl_valid,
  input  logic [2*TAG_W-1:0]           cpl_tag,

  input  logic [BANKS*CREDIT_W-1:0]    credit,
  input  logic [BANKS-1:0]             cfg_bank_enable,
  input  logic                         cfg_steer_mode,
  output logic [7:0]                   cfg_wbuf_count,
  output logic [1:0]                   cfg_release_count
);

  localparam int SNOOP_N = WAKE_N + 4;   // registered grants, load and completion tags
  localparam int CANDS   = SLOTS;        // lanes 0 and 1, then group slots 0 to 3

  // RESET
  logic rst_n_q;
  logic rst;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign rst = ~rst_n_q;

  // CONTROL REGISTER
  // CTRL comes from the register port at the far end of the strip, so steering reads it from
  // these flops. A write reaches them long before its acknowledge crosses back to cfg_clk.
  logic [BANKS-1:0]                    bank_enable_q;
  logic                                steer_mode_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable_q <= '1;
      steer_mode_q <= 1'b0;
    end else begin
      bank_enable_q <= cfg_bank_enable;
      steer_mode_q <= cfg_steer_mode;
    end
  end

  // WAKEUP REGISTER
  logic [SNOOP_N-1:0]              snoop_valid_q;
  logic [SNOOP_N-1:0][TAG_W-1:0]   snoop_tag_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      snoop_valid_q <= '0;
      snoop_tag_q <= '0;
    end else begin
      snoop_valid_q <= {cpl_valid, ld_valid, wake_valid};
      snoop_tag_q <= {cpl_tag, ld_tag, wake_tag};
    end
  end

  // GROUP BUFFERS
  // Three buffers hold the groups of stage 2, stage 1 and the queue's second entry in age
  // order. A group stays in the buffer written at its transfer and only the pointers follow
  // it, so the late placement result loads stage 2's tags and ports but never the payloads.
  logic [2:0][DISP_W-1:0]              group_slot_q;
  logic [2:0][DISP_W-1:0][UOP_W-1:0]   group_uop_q;
  logic [1:0]                          oldest_q;     // buffer of the oldest group
  logic [1:0]                          held_q;       // groups held, stage 2 included
  logic                                staged_q;     // the oldest group is in stage 2
  logic                                disp_ready_q;
  logic                                transfer;
  logic                                move;         // stage 2 is empty or placed
  logic [1:0]                          first_index;
  logic [1:0]                          write_index;
  logic                                first_valid;

  function automatic logic [1:0] next_buffer(input logic [1:0] index, input logic [1:0] step);
    logic [2:0] sum;
    sum = {1'b0, index} + {1'b0, step};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  assign transfer = disp_ready & (|disp_valid);
  assign first_index = next_buffer(oldest_q, {1'b0, staged_q});
  assign write_index = next_buffer(oldest_q, held_q);
  assign first_valid = held_q > {1'b0, staged_q};

  // Both outcomes of the placement are prepared, and move only selects.
  logic [1:0]                          held_moved;
  logic [1:0]                          held_kept;
  logic                                ready_moved;
  logic                                ready_kept;
  logic [1:0]                          oldest_moved;

  assign held_moved = held_q - {1'b0, staged_q} + {1'b0, transfer};
  assign held_kept = held_q + {1'b0, transfer};
  assign ready_moved = (held_moved - {1'b0, first_valid}) <= 2'd1;
  assign ready_kept = (held_kept - 2'd1) <= 2'd1;
  assign oldest_moved = staged_q ? next_buffer(oldest_q, 2'd1) : oldest_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_q <= '0;
      held_q <= '0;
      staged_q <= 1'b0;
      disp_ready_q <= 1'b0;
    end else if (move) begin
      oldest_q <= oldest_moved;
      held_q <= held_moved;
      staged_q <= first_valid;
      disp_ready_q <= ready_moved;
    end else begin
      held_q <= held_kept;
      disp_ready_q <= ready_kept;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++) begin
      if (rst) begin
        group_slot_q[g] <= '0;
        group_uop_q[g] <= '0;
      end else if (transfer && write_index == 2'(g)) begin
        group_slot_q[g] <= disp_valid;
        group_uop_q[g] <= disp_uop;
      end
    end
  end

  // Ready drops in the first cycle of a reset, since the queue is cleared at its end.
  assign disp_ready = disp_ready_q & ~rst;

  // STAGE 1
  logic [DISP_W-1:0][UOP_W-1:0]        s1_uop;
  logic [DISP_W-1:0]                   s1_slot;
  logic [DISP_W-1:0][1:0][TAG_W-1:0]   s1_src;
  logic [DISP_W-1:0][1:0]              s1_src_valid;
  logic [DISP_W-1:0][1:0][DISP_W-2:0]  s1_dep;       // older slot j names this source, bit j
  logic [DISP_W-1:0][1:0]              s1_ready;
  logic [2*DISP_W-1:0][TAG_W-1:0]      sb_tag;
  logic [2*DISP_W-1:0]                 sb_ready;
  logic [2*DISP_W-1:0][1:0]            table_bank;

  assign s1_uop = group_uop_q[first_index];
  assign s1_slot = first_valid ? group_slot_q[first_index] : '0;

  always_comb begin
    for (int k = 0; k < DISP_W; k++) begin
      s1_src[k][0] = s1_uop[k][SRC0_LSB +: TAG_W];
      s1_src[k][1] = s1_uop[k][SRC1_LSB +: TAG_W];
      s1_src_valid[k][0] = s1_uop[k][SRC0_VLD];
      s1_src_valid[k][1] = s1_uop[k][SRC1_VLD];
      for (int s = 0; s < 2; s++) begin
        sb_tag[2*k+s] = s1_src[k][s];
        s1_dep[k][s] = '0;
        for (int j = 0; j < k; j++) begin
          s1_dep[k][s][j] = s1_slot[j] & s1_uop[j][DST_VLD] & s1_src_valid[k][s]
                          & (s1_uop[j][DST_LSB +: TAG_W] == s1_src[k][s]);
        end
        s1_ready[k][s] = ~s1_src_valid[k][s] | (sb_ready[2*k+s] & ~(|s1_dep[k][s]));
      end
    end
  end

  // STAGE 2 REGISTERS
  logic [DISP_W-1:0][UOP_W-1:0]        s2_uop;
  logic [DISP_W-1:0][1:0]              s2_ready_q;
  logic [DISP_W-1:0][1:0][1:0]         s2_bank_q;    // producer bank of each source
  logic [DISP_W-1:0][1:0][DISP_W-2:0]  s2_dep_q;
  logic [LANES-1:0]                    lane_valid_q;
  logic [LANES-1:0][UOP_W-1:0]         lane_uop_q;
  logic [LANES-1:0][1:0]               lane_ready_q;

  // Steering reads stage 2's tags and ports from flops of their own, loaded from stage 1 as the
  // group moves, so that the buffer select stays off the snoop, the compares and the placement.
  logic [DISP_W-1:0][1:0][TAG_W-1:0]   s2_src_q;
  logic [DISP_W-1:0][TAG_W-1:0]        s2_dst_q;
  logic [DISP_W-1:0]                   s2_dst_valid_q;
  logic [DISP_W-1:0][1:0]              s2_ports_q;
  logic [DISP_W-1:0]                   s2_slot_q;

  assign s2_uop = group_uop_q[oldest_q];

  // CANDIDATES
  logic [CANDS-1:0][UOP_W-1:0]         cand_uop;
  logic [CANDS-1:0][1:0][TAG_W-1:0]    cand_src;
  logic [CANDS-1:0][TAG_W-1:0]         cand_dst;
  logic [CANDS-1:0]                    cand_dst_valid;
  logic [CANDS-1:0][1:0]               cand_hit;
  logic [CANDS-1:0][1:0]               cand_ready;

  assign cand_uop = {s2_uop, lane_uop_q};

  logic [CANDS-1:0][1:0]               cand_ports;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      cand_src[l][0] = lane_uop_q[l][SRC0_LSB +: TAG_W];
      cand_src[l][1] = lane_uop_q[l][SRC1_LSB +: TAG_W];
      cand_dst[l] = lane_uop_q[l][DST_LSB +: TAG_W];
      cand_dst_valid[l] = lane_uop_q[l][DST_VLD];
      cand_ports[l] = lane_uop_q[l][PORTS_LSB +: 2];
    end
    for (int k = 0; k < DISP_W; k++) begin
      cand_src[LANES+k] = s2_src_q[k];
      cand_dst[LANES+k] = s2_dst_q[k];
      cand_dst_valid[LANES+k] = s2_dst_valid_q[k];
      cand_ports[LANES+k] = s2_ports_q[k];
    end
  end

  // stage 2 snoop
  for (genvar c = 0; c < CANDS; c++) begin : g_cand
    for (genvar s = 0; s < 2; s++) begin : g_src
      isq_steer_match #(.TAGS_IN(SNOOP_N)) u_match (
        .tag        (cand_src[c][s]),
        .wake_valid (snoop_valid_q),
        .wake_tag   (snoop_tag_q),
        .hit        (cand_hit[c][s])
      );
    end
  end

  assign cand_ready = cand_hit | {s2_ready_q, lane_ready_q};

  // PRODUCER BANKS OF STAGE 2
  // The table's writes land one cycle late, so stage 2 applies the previous cycle's
  // placements to its stored banks. This gives each source the bank of the latest placement
  // of its tag before this cycle, held or not, without forwarding the late picks.
  logic [CANDS-1:0]                    recent_en;
  logic [CANDS-1:0][TAG_W-1:0]         recent_tag;
  logic [CANDS-1:0][1:0]               recent_bank;
  logic [DISP_W-1:0][1:0][1:0]         s2_bank_now;

  always_comb begin
    for (int k = 0; k < DISP_W; k++) begin
      for (int s = 0; s < 2; s++) begin
        s2_bank_now[k][s] = s2_bank_q[k][s];
        for (int w = 0; w < CANDS; w++) begin
          if (recent_en[w] && recent_tag[w] == cand_src[k+2][s]) begin
            s2_bank_now[k][s] = recent_bank[w];
          end
        end
      end
    end
  end

  // CLASSIFICATION
  logic [7:0]                          wbuf_count;
  logic [DISP_W-1:0]                   two_unready;
  logic [DISP_W-1:0]                   to_wbuf;
  logic [DISP_W-1:0]                   room;
  logic [CANDS-1:0]                    active;
  logic [CANDS-1:0]                    reserve;
  logic [CANDS-1:0]                    prefer;
  logic [CANDS-1:0][1:0]               pref_bank;
  logic [CANDS-1:0][CANDS-1:0]         pref_cand;
  logic [DISP_W-1:0]                   unready_src;  // source that is unready, 1 only if source 0 is ready
  logic [DISP_W-1:0][1:0][LANES-1:0]   lane_dep;
  logic [2:0]                          wbuf_before;
  logic                                wbuf_any;

  always_comb begin
    for (int k = 0; k < DISP_W; k++) begin
      two_unready[k] = s2_slot_q[k] & ~cand_ready[k+2][0] & ~cand_ready[k+2][1]
                     & (cand_src[k+2][0] != cand_src[k+2][1]);
      for (int s = 0; s < 2; s++) begin
        for (int l = 0; l < LANES; l++) begin
          lane_dep[k][s][l] = lane_valid_q[l] & cand_dst_valid[l] & (cand_dst[l] == cand_src[k+2][s]);
        end
      end
    end
  end

  // A buffer-bound slot without room falls back to a bank. The room for each number of older
  // writes is compared ahead, and the count of older writes only selects.
  logic [DISP_W-1:0]                   wbuf_below;   // room after j more writes

  always_comb begin
    for (int j = 0; j < DISP_W; j++) begin
      wbuf_below[j] = wbuf_count < 8'(WBUF_N - j);
    end
  end

  always_comb begin
    reserve[LANES-1:0] = '0;
    wbuf_before = '0;
    wbuf_any = wbuf_count != 8'd0;
    for (int k = 0; k < DISP_W; k++) begin
      room[k] = wbuf_below[wbuf_before[1:0]];
      to_wbuf[k] = two_unready[k] & room[k];
      reserve[k+2] = wbuf_any;
      wbuf_before = wbuf_before + {2'b0, two_unready[k]};
      wbuf_any = wbuf_any | to_wbuf[k];
    end
  end

  always_comb begin
    active[LANES-1:0] = lane_valid_q;
    prefer[LANES-1:0] = '0;
    pref_bank[LANES-1:0] = '0;
    pref_cand[LANES-1:0] = '0;
    for (int k = 0; k < DISP_W; k++) begin
      active[k+2] = s2_slot_q[k] & ~to_wbuf[k];
      unready_src[k] = cand_ready[k+2][0];
      prefer[k+2] = ~steer_mode_q & ~(cand_ready[k+2][0] & cand_ready[k+2][1]) & ~two_unready[k];
      pref_bank[k+2] = s2_bank_now[k][unready_src[k]];
      pref_cand[k+2] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_dep[k][unready_src[k]][l]) begin
          pref_cand[k+2] = '0;
          pref_cand[k+2][l] = 1'b1;
        end
      end
      for (int j = 0; j < k; j++) begin
        if (s2_dep_q[k][unready_src[k]][j] && active[j+2]) begin
          pref_cand[k+2] = '0;
          pref_cand[k+2][j+2] = 1'b1;
        end
      end
    end
  end

  // PENDING ALLOCATIONS
  logic [BANKS*SLOTS-1:0]              alloc_valid_q;
  logic [SLOTS-1:0]                    alloc_port_q;
  logic [2*SLOTS-1:0]                  alloc_ready_q;
  logic [SLOTS*UOP_W-1:0]              alloc_uop_q;
  logic [BANKS-1:0][CREDIT_W-1:0]      bank_credit;
  logic [BANKS-1:0][1:0]               pending;      // a bank takes at most two a cycle

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_credit[b] = credit[CREDIT_W*b +: CREDIT_W];
      pending[b] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        pending[b] = pending[b] + {1'b0, alloc_valid_q[SLOTS*b+s]};
      end
    end
  end

  // PLACEMENT
  logic [CANDS-1:0][BANKS-1:0]         pick;
  logic                                group_ok;
  logic [LANES-1:0]                    lane_placed;
  logic                                lanes_done;
  logic [CANDS-1:0]                    placed;       // takes effect in a bank

  logic [BANKS-1:0]                    last_port_q;
  logic [BANKS-1:0]                    last_port;    // with the placements on the bus
  logic [CANDS-1:0][1:0]               allowed;
  logic [CANDS-1:0]                    port;

  isq_steer_place u_place (
    .credit    (bank_credit),
    .pending   (pending),
    .enable    (bank_enable_q),
    .active    (active),
    .reserve   (reserve),
    .prefer    (prefer),
    .pref_bank (pref_bank),
    .pref_cand (pref_cand),
    .allowed   (allowed),
    .last_port (last_port),
    .pick      (pick),
    .port      (port),
    .group_ok  (group_ok)
  );

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_placed[l] = lane_valid_q[l] & (|pick[l]);
    end
  end

  assign lanes_done = &(lane_placed | ~lane_valid_q);
  assign placed = {active[CANDS-1:LANES] & {DISP_W{group_ok}}, lane_placed};
  assign move = group_ok;

  // LAST PORT OF EACH BANK
  // The bus register holds the placements of the previous cycle, so each bank's last port is
  // rebuilt from it at the start of the cycle rather than from the late picks.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      last_port[b] = last_port_q[b];
      for (int s = 0; s < SLOTS; s++) begin
        if (alloc_valid_q[SLOTS*b+s]) begin
          last_port[b] = alloc_port_q[s];
        end
      end
    end
  end

  // ISSUE PORTS ALLOWED
  always_comb begin
    for (int c = 0; c < CANDS; c++) begin
      allowed[c] = cand_ports[c];
      if (allowed[c] == 2'b00) begin
        allowed[c] = 2'b11;
      end
    end
  end

  // PRODUCER-BANK TABLE
  logic [CANDS-1:0]                    table_write;
  logic [CANDS-1:0][1:0]               pick_bank;

  always_comb begin
    for (int c = 0; c < CANDS; c++) begin
      pick_bank[c] = {pick[c][3] | pick[c][2], pick[c][3] | pick[c][1]};
      table_write[c] = placed[c] & cand_dst_valid[c];
    end
  end

  isq_steer_ptable #(.READS(2*DISP_W), .WRITES(CANDS)) u_table (
    .clk         (clk),
    .rst         (rst),
    .read_tag    (sb_tag),
    .read_bank   (table_bank),
    .write_en    (table_write),
    .write_tag   (cand_dst),
    .write_bank  (pick_bank),
    .recent_en   (recent_en),
    .recent_tag  (recent_tag),
    .recent_bank (recent_bank)
  );

  // WAITING BUFFER
  logic                                release_open;
  logic [LANES-1:0]                    release_valid;
  logic [LANES-1:0][UOP_W-1:0]         release_uop;
  logic [LANES-1:0][1:0]               release_ready;
  logic [2*BANKS-1:0][TAG_W-1:0]       head_tag;
  logic [2*BANKS-1:0]                  head_ready;

  assign release_open = lanes_done;

  isq_wbuf u_wbuf (
    .clk           (clk),
    .rst           (rst),
    .write_req     (to_wbuf),
    .write_uop     (s2_uop),
    .write_ready   (cand_ready[CANDS-1:LANES]),
    .write_commit  (group_ok),
    .release_open  (release_open),
    .release_valid (release_valid),
    .release_uop   (release_uop),
    .release_ready (release_ready),
    .head_tag      (head_tag),
    .head_ready    (head_ready),
    .count         (wbuf_count),
    .release_count (cfg_release_count)
  );

  assign cfg_wbuf_count = wbuf_count;

  // SCOREBOARD
  logic [DISP_W-1:0]                   clear_valid;
  logic [DISP_W-1:0][TAG_W-1:0]        clear_tag;

  always_comb begin
    for (int k = 0; k < DISP_W; k++) begin
      clear_valid[k] = s1_slot[k] & s1_uop[k][DST_VLD];
      clear_tag[k] = s1_uop[k][DST_LSB +: TAG_W];
    end
  end

  isq_scoreboard #(.READS(4*BANKS), .SETS(SNOOP_N), .CLEARS(DISP_W)) u_scoreboard (
    .clk          (clk),
    .rst          (rst),
    .set_valid    (snoop_valid_q),
    .set_tag      (snoop_tag_q),
    .clear_valid  (clear_valid),
    .clear_tag    (clear_tag),
    .clear_enable (move),
    .read_tag     ({head_tag, sb_tag}),
    .read_ready   ({head_ready, sb_ready})
  );

  // STAGE 2 UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_slot_q <= '0;
      s2_src_q <= '0;
      s2_dst_q <= '0;
      s2_dst_valid_q <= '0;
      s2_ports_q <= '0;
    end else if (move) begin
      s2_slot_q <= s1_slot;
      s2_src_q <= s1_src;
      for (int k = 0; k < DISP_W; k++) begin
        s2_dst_q[k] <= s1_uop[k][DST_LSB +: TAG_W];
        s2_dst_valid_q[k] <= s1_uop[k][DST_VLD];
        s2_ports_q[k] <= s1_uop[k][PORTS_LSB +: 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_ready_q <= '0;
      s2_bank_q <= '0;
      s2_dep_q <= '0;
    end else if (move) begin
      s2_ready_q <= s1_ready;
      s2_bank_q <= table_bank;
      s2_dep_q <= s1_dep;
    end else begin
      s2_ready_q <= cand_ready[CANDS-1:LANES];
      s2_bank_q <= s2_bank_now;
    end
  end

  // RELEASE REGISTER
  // A lane that is not placed holds the lanes after it, and lane 1 moves up when lane 0 leaves.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid_q <= '0;
      lane_uop_q <= '0;
      lane_ready_q <= '0;
    end else if (release_open) begin
      lane_valid_q <= release_valid;
      lane_uop_q <= release_uop;
      lane_ready_q <= release_ready;
    end else if (lane_placed[0]) begin
      lane_valid_q <= 2'b01;
      lane_uop_q[0] <= lane_uop_q[1];
      lane_ready_q[0] <= cand_ready[1];
    end else begin
      lane_ready_q <= cand_ready[LANES-1:0];
    end
  end

  // DISPATCH BUS
  logic [BANKS*SLOTS-1:0]              alloc_valid_d;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        alloc_valid_d[SLOTS*b+s] = placed[s] & pick[s][b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_valid_q <= '0;
      alloc_port_q <= '0;
      alloc_ready_q <= '0;
      alloc_uop_q <= '0;
      last_port_q <= '0;
    end else begin
      alloc_valid_q <= alloc_valid_d;
      alloc_port_q <= port;
      alloc_ready_q <= cand_ready;
      alloc_uop_q <= cand_uop;
      last_port_q <= last_port;
    end
  end

  assign alloc_valid = alloc_valid_q;
  assign alloc_port = alloc_port_q;
  assign alloc_ready = alloc_ready_q;
  assign alloc_uop = alloc_uop_q;
  assign alloc_shadow = '0;
  assign scan_out = '0;

endmodule
