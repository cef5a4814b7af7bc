// Release 1.0.1's waiting buffer (commit 66e77bf791fd41d7b6da241f8b276b37bc1af308), renamed; written by tests/wbuf/make_reference.sh.
module isq_wbuf_r101
  import isq_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  input  logic [DISP_W-1:0]               write_req,     // slot goes to the buffer
  input  logic [DISP_W-1:0][UOP_W-1:0]    write_uop,
  input  logic [DISP_W-1:0][1:0]          write_ready,
  input  logic                            write_commit,  // the group is placed

  input  logic                            release_open,  // release register empty or placed
  output logic [LANES-1:0]                release_valid,
  output logic [LANES-1:0][UOP_W-1:0]     release_uop,
  output logic [LANES-1:0][1:0]           release_ready,

  output logic [2*BANKS-1:0][TAG_W-1:0]   head_tag,      // scoreboard reads of the window
  input  logic [2*BANKS-1:0]              head_ready,

  output logic [7:0]                      count,
  output logic [1:0]                      release_count
);

  localparam int WORD_W = 92;
  localparam int ADDR_W = 5;

  logic [6:0]                    head_q;
  logic [6:0]                    tail_q;
  logic [7:0]                    count_q;
  logic [1:0]                    release_count_q;
  logic [BANKS-1:0]              slot_valid_q;
  logic [BANKS-1:0][UOP_W-1:0]   slot_uop_q;
  logic [BANKS-1:0][1:0]         slot_ready_q;
  logic [BANKS-1:0]              read_valid_q;   // a read was made in the previous cycle
  logic [BANKS-1:0][ADDR_W-1:0]  read_word_q;

  logic [BANKS-1:0]              ren;
  logic [BANKS-1:0][ADDR_W-1:0]  raddr;
  logic [BANKS-1:0][WORD_W-1:0]  rdata;
  logic [BANKS-1:0]              wen;
  logic [BANKS-1:0][ADDR_W-1:0]  waddr;
  logic [BANKS-1:0][WORD_W-1:0]  wdata;

  // TAIL WRITES
  // A slot bound for the buffer writes its SRAM word even when the group stays in stage 2,
  // because wen would otherwise wait for the end of the placement chain. The word lies beyond
  // the tail, so nothing reads it, and the tail only moves when the group is placed.
  logic [DISP_W-1:0][1:0]        write_before;
  logic [2:0]                    write_count;
  logic [BANKS-1:0][DISP_W-1:0]  write_hit;

  always_comb begin
    for (int k = 0; k < DISP_W; k++) begin
      write_before[k] = '0;
      for (int j = 0; j < k; j++) begin
        write_before[k] = write_before[k] + {1'b0, write_req[j]};
      end
    end
  end

  always_comb begin
    write_count = '0;
    for (int k = 0; k < DISP_W; k++) begin
      write_count = write_count + {2'b0, write_req[k]};
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < DISP_W; k++) begin
        write_hit[b][k] = write_req[k] & (tail_q[1:0] + write_before[k] == 2'(b));
      end
      wen[b] = |write_hit[b];
      waddr[b] = tail_q[6:2] + ADDR_W'(2'(b) < tail_q[1:0]);
      wdata[b] = '0;
      for (int k = 0; k < DISP_W; k++) begin
        if (write_hit[b][k]) begin
          wdata[b] = {10'b0, write_ready[k], write_uop[k]};
        end
      end
    end
  end

  // HEAD WINDOW READS
  // Slot j holds the window entry whose low bits are j. An empty slot reads its own entry,
  // a loaded one the entry four on, and only an entry written in an earlier cycle.
  logic [BANKS-1:0][2:0]         need_offset;

  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      need_offset[j] = {slot_valid_q[j], 2'(j) - head_q[1:0]};
      ren[j] = {5'b0, need_offset[j]} < count_q;
      raddr[j] = head_q[6:2] + ADDR_W'(2'(j) < head_q[1:0]) + ADDR_W'(slot_valid_q[j]);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_ram
    isq_wbuf_ram_r101 u_ram (
      .clk   (clk),
      .ren   (ren[b]),
      .raddr (raddr[b]),
      .rdata (rdata[b]),
      .wen   (wen[b]),
      .waddr (waddr[b]),
      .wdata (wdata[b])
    );
  end

  // READINESS
  logic [BANKS-1:0][1:0]         ready_now;
  logic [BANKS-1:0]              any_ready;

  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      head_tag[2*j]   = slot_uop_q[j][SRC0_LSB +: TAG_W];
      head_tag[2*j+1] = slot_uop_q[j][SRC1_LSB +: TAG_W];
      ready_now[j] = slot_ready_q[j] | head_ready[2*j +: 2];
      any_ready[j] = |ready_now[j];
    end
  end

  // RELEASE
  logic [1:0]                    head_slot;
  logic [1:0]                    next_slot;
  logic                          release0;
  logic                          release1;
  logic [BANKS-1:0]              releasing;

  assign head_slot = head_q[1:0];
  assign next_slot = head_q[1:0] + 2'd1;
  assign release0 = release_open & slot_valid_q[head_slot] & any_ready[head_slot];
  assign release1 = release0 & slot_valid_q[next_slot] & any_ready[next_slot];

  assign release_valid = {release1, release0};
  assign release_uop[0] = slot_uop_q[head_slot];
  assign release_uop[1] = slot_uop_q[next_slot];
  assign release_ready[0] = ready_now[head_slot];
  assign release_ready[1] = ready_now[next_slot];

  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      releasing[j] = (release0 & (head_slot == 2'(j))) | (release1 & (next_slot == 2'(j)));
    end
  end

  // SLOT LOAD
  // The data of the previous cycle's read is taken only if that read was for the entry the
  // slot needs now.
  logic [BANKS-1:0]              load;

  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      load[j] = read_valid_q[j] & (~slot_valid_q[j] | releasing[j]) & (read_word_q[j] == raddr[j]);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < BANKS; j++) begin
      if (rst) begin
        slot_valid_q[j] <= 1'b0;
        slot_uop_q[j] <= '0;
        slot_ready_q[j] <= '0;
        read_valid_q[j] <= 1'b0;
        read_word_q[j] <= '0;
      end else begin
        read_valid_q[j] <= ren[j];
        read_word_q[j] <= raddr[j];
        if (load[j]) begin
          slot_valid_q[j] <= 1'b1;
          slot_uop_q[j] <= rdata[j][UOP_W-1:0];
          slot_ready_q[j] <= rdata[j][UOP_W +: 2];
        end else begin
          slot_valid_q[j] <= slot_valid_q[j] & ~releasing[j];
          slot_ready_q[j] <= ready_now[j];
        end
      end
    end
  end

  // POINTERS AND COUNTS
  // Every outcome of the writes, the release and the placement is summed ahead of them, and
  // they only select, because all three arrive late.
  logic [1:0]                    release_n;
  logic [DISP_W+2:0][7:0]        count_step;      // count_q + d - 2
  logic [DISP_W:0][6:0]          tail_step;       // tail_q + w
  logic [2:0][7:0]               count_kept;      // by number released
  logic [2:0][7:0]               count_written;
  logic [2:0][6:0]               head_next;
  logic [6:0]                    tail_written;

  assign release_n = {1'b0, release0} + {1'b0, release1};

  always_comb begin
    for (int d = 0; d < DISP_W + 3; d++) begin
      count_step[d] = count_q + 8'(d) - 8'd2;
    end
    for (int w = 0; w <= DISP_W; w++) begin
      tail_step[w] = tail_q + 7'(w);
    end
  end

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      count_kept[r] = count_step[2 - r];
      count_written[r] = count_step[2 - r];
      for (int w = 1; w <= DISP_W; w++) begin
        if (write_count == 3'(w)) begin
          count_written[r] = count_step[w + 2 - r];
        end
      end
      head_next[r] = head_q + 7'(r);
    end
    tail_written = tail_step[0];
    for (int w = 1; w <= DISP_W; w++) begin
      if (write_count == 3'(w)) begin
        tail_written = tail_step[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      release_count_q <= '0;
    end else begin
      head_q <= head_next[release_n];
      tail_q <= write_commit ? tail_written : tail_q;
      count_q <= write_commit ? count_written[release_n] : count_kept[release_n];
      release_count_q <= release_n;
    end
  end

  assign count = count_q;
  assign release_count = release_count_q;

endmodule
module isq_wbuf_ram_r101 (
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
