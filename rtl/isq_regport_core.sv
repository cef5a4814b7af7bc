// Core-clock side of the register port: control, counters and the read-data hold register.
module isq_regport_core (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_req,      // cfg_clk level
  input  logic        access_we,       // held by the cfg_clk side while access_req is 1
  input  logic [2:0]  access_addr,
  input  logic [4:0]  access_wdata,
  output logic        access_ack,
  output logic [31:0] access_rdata,

  input  logic [7:0]  iss_valid,
  input  logic [3:0]  disp_valid,
  input  logic        disp_ready,
  input  logic [1:0]  release_count,
  input  logic [19:0] credit,
  input  logic [7:0]  wbuf_count,

  output logic [3:0]  bank_enable,
  output logic        steer_mode
);

  // REGISTER MAP, LOW ADDRESS BITS
  localparam logic [2:0] ADDR_CTRL      = 3'h0;
  localparam logic [2:0] ADDR_ISSUED    = 3'h2;
  localparam logic [2:0] ADDR_STALLS    = 3'h3;
  localparam logic [2:0] ADDR_RELEASES  = 3'h4;
  localparam logic [2:0] ADDR_OCCUPANCY = 3'h5;

  localparam logic [4:0] CTRL_RESET = 5'h0F;

  logic        request;
  logic        perform;
  logic        ctrl_write;
  logic        single_bank;
  logic [4:0]  ctrl_q;
  logic [31:0] issued_q;
  logic [31:0] stalls_q;
  logic [31:0] releases_q;
  logic        stall_north_q;      // beside the dispatch pins
  logic        stall_mid_q;        // mid-strip
  logic        stall_south_q;      // beside the counters
  logic [3:0]  issued_now;
  logic [3:0]  issued_mid_q;       // mid-strip
  logic [31:0] read_value;

  // REQUEST SYNCHRONIZER
  isq_sync #(.WIDTH(1)) u_req_sync (
    .clk      (clk),
    .async_in (access_req),
    .sync_out (request)
  );

  // HANDSHAKE
  // An access is performed once per rising request and never in reset. A core reset keeps an
  // acknowledge for as long as its request is held. Cleared at once, it could fall before a
  // cfg_clk edge had sampled it, and the request, still held, would be performed again after
  // the reset.
  assign perform = rst_n & request & ~access_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_ack <= access_ack & request;
    end else begin
      access_ack <= request;
    end
  end

  // CTRL
  // A mask with exactly one bank is refused and the old mask kept. One bank takes at most two
  // micro-ops a cycle, so a group of three or four for the banks would never be placed.
  assign ctrl_write = perform & access_we & access_addr == ADDR_CTRL;

  assign single_bank = access_wdata[3:0] == 4'b0001
                     | access_wdata[3:0] == 4'b0010
                     | access_wdata[3:0] == 4'b0100
                     | access_wdata[3:0] == 4'b1000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q <= CTRL_RESET;
    end else if (ctrl_write) begin
      ctrl_q[4] <= access_wdata[4];
      if (!single_bank) begin
        ctrl_q[3:0] <= access_wdata[3:0];
      end
    end
  end

  assign bank_enable = ctrl_q[3:0];
  assign steer_mode  = ctrl_q[4];

  // COUNTERS
  always_comb begin
    issued_now = '0;
    for (int p = 0; p < 8; p++) begin
      issued_now = issued_now + 4'(iss_valid[p]);
    end
  end

  // The stall bit comes from the north edge and the issue valids from the whole east channel, so
  // both are registered on their way south: the stall bit beside the dispatch pins and again at
  // mid-strip, the issue count at mid-strip. These stages reset with the counters, so nothing
  // seen before a reset is counted after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_north_q <= 1'b0;
      stall_mid_q   <= 1'b0;
      stall_south_q <= 1'b0;
      issued_mid_q  <= '0;
    end else begin
      stall_north_q <= (|disp_valid) & ~disp_ready;
      stall_mid_q   <= stall_north_q;
      stall_south_q <= stall_mid_q;
      issued_mid_q  <= issued_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_q   <= '0;
      stalls_q   <= '0;
      releases_q <= '0;
    end else begin
      issued_q   <= issued_q + 32'(issued_mid_q);
      stalls_q   <= stalls_q + 32'(stall_south_q);
      releases_q <= releases_q + 32'(release_count);
    end
  end

  // READ DATA HOLD
  always_comb begin
    case (access_addr)
      ADDR_CTRL:      read_value = {27'b0, ctrl_q};
      ADDR_ISSUED:    read_value = issued_q;
      ADDR_STALLS:    read_value = stalls_q;
      ADDR_RELEASES:  read_value = releases_q;
      ADDR_OCCUPANCY: read_value = {4'b0, wbuf_count, credit};
      default:        read_value = '0;
    endcase
  end

  // No reset, so that a core reset while the cfg_clk side samples this register
  // cannot tear the value.
  always_ff @(posedge clk) begin
    if (perform && !access_we) begin
      access_rdata <= read_value;
    end
  end

endmodule
