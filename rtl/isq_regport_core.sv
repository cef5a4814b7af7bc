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
  logic [4:0]  ctrl_q;
  logic [31:0] issued_q;
  logic [31:0] stalls_q;
  logic [31:0] releases_q;
  logic        stall_q;
  logic [3:0]  issued_now;
  logic [31:0] read_value;

  // REQUEST SYNCHRONIZER
  isq_sync #(.WIDTH(1)) u_req_sync (
    .clk      (clk),
    .async_in (access_req),
    .sync_out (request)
  );

  // HANDSHAKE
  // An access is performed once per rising request and never in reset. A core reset
  // clears access_ack, so a request still held by the cfg_clk side is performed again
  // after the reset.
  assign perform = rst_n & request & ~access_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_ack <= 1'b0;
    end else begin
      access_ack <= request;
    end
  end

  // CTRL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q <= CTRL_RESET;
    end else if (perform && access_we && access_addr == ADDR_CTRL) begin
      ctrl_q <= access_wdata;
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q    <= 1'b0;
      issued_q   <= '0;
      stalls_q   <= '0;
      releases_q <= '0;
    end else begin
      stall_q    <= (|disp_valid) & ~disp_ready;
      issued_q   <= issued_q + 32'(issued_now);
      stalls_q   <= stalls_q + 32'(stall_q);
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
