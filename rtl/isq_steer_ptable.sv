// Producer-bank table: bank of the last placed producer of each tag.
module isq_steer_ptable
  import isq_pkg::*;
#(
  parameter int READS  = 8,
  parameter int WRITES = 6
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic [READS-1:0][TAG_W-1:0]  read_tag,
  output logic [READS-1:0][1:0]        read_bank,
  input  logic [WRITES-1:0]            write_en,   // higher port is younger and wins
  input  logic [WRITES-1:0][TAG_W-1:0] write_tag,
  input  logic [WRITES-1:0][1:0]       write_bank,
  output logic [WRITES-1:0]            recent_en,  // the writes of the previous cycle
  output logic [WRITES-1:0][TAG_W-1:0] recent_tag,
  output logic [WRITES-1:0][1:0]       recent_bank
);

  // Writes are registered and merged into the table in the next cycle, ahead of the read
  // ports, so the reads still see every earlier placement and the late write enables drive
  // a few flops only.
  logic [TAGS-1:0][1:0]            bank_q;
  logic [TAGS-1:0][1:0]            bank_now;
  logic [WRITES-1:0]               write_en_q;
  logic [WRITES-1:0][TAG_W-1:0]    write_tag_q;
  logic [WRITES-1:0][1:0]          write_bank_q;

  // MERGE
  always_comb begin
    bank_now = bank_q;
    for (int w = 0; w < WRITES; w++) begin
      if (write_en_q[w]) begin
        bank_now[write_tag_q[w]] = write_bank_q[w];
      end
    end
  end

  // READ PORTS
  always_comb begin
    for (int r = 0; r < READS; r++) begin
      read_bank[r] = bank_now[read_tag[r]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_q <= '0;
      write_en_q <= '0;
      write_tag_q <= '0;
      write_bank_q <= '0;
    end else begin
      bank_q <= bank_now;
      write_en_q <= write_en;
      write_tag_q <= write_tag;
      write_bank_q <= write_bank;
    end
  end

  assign recent_en = write_en_q;
  assign recent_tag = write_tag_q;
  assign recent_bank = write_bank_q;

endmodule
