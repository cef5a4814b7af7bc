// Register-port side on cfg_clk: the master handshake, STATUS and the crossing to the core.
module isq_regport_cfg (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        core_rst_n,      // clk level, 0 while the top's core logic is in reset
  output logic        access_req,
  output logic        access_we,
  output logic [2:0]  access_addr,
  output logic [4:0]  access_wdata,
  input  logic        access_ack,      // clk level
  input  logic [31:0] access_rdata     // stable while access_ack is 1
);

  // REGISTER MAP
  localparam logic [5:0] ADDR_CTRL      = 6'h00;
  localparam logic [5:0] ADDR_STATUS    = 6'h01;
  localparam logic [5:0] ADDR_ISSUED    = 6'h02;
  localparam logic [5:0] ADDR_STALLS    = 6'h03;
  localparam logic [5:0] ADDR_RELEASES  = 6'h04;
  localparam logic [5:0] ADDR_OCCUPANCY = 6'h05;

  logic        core_out_of_reset;
  logic        core_in_reset;
  logic        core_ack;
  logic        core_register;
  logic        status_read;
  logic        start_access;
  logic [31:0] local_rdata;

  // SYNCHRONIZERS
  // The status synchronizer has no reset. cfg_clk runs through a cfg_clk-side reset for long
  // enough to settle it, so STATUS is valid in the first cycle after that reset ends.
  isq_sync #(.WIDTH(1)) u_status_sync (
    .clk      (cfg_clk),
    .async_in (core_rst_n),
    .sync_out (core_out_of_reset)
  );

  assign core_in_reset = ~core_out_of_reset;

  isq_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (cfg_clk),
    .async_in (access_ack),
    .sync_out (core_ack)
  );

  // DECODE
  assign core_register = reg_addr == ADDR_CTRL
                       | reg_addr == ADDR_ISSUED
                       | reg_addr == ADDR_STALLS
                       | reg_addr == ADDR_RELEASES
                       | reg_addr == ADDR_OCCUPANCY;

  assign status_read = reg_addr == ADDR_STATUS & ~reg_we;

  assign local_rdata = {31'b0, status_read & core_in_reset};

  // HANDSHAKE
  // The state is held in reg_ack and access_req, and both at 0 is idle. A core-side
  // access starts only when the core is out of reset and the previous acknowledge has fallen.
  assign start_access = ~reg_ack & ~access_req & reg_req & core_register & ~core_in_reset & ~core_ack;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      access_req <= 1'b0;
      reg_ack    <= 1'b0;
      reg_rdata  <= '0;
    end else if (reg_ack) begin
      if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end else if (access_req) begin
      if (core_ack) begin
        access_req <= 1'b0;
        reg_ack    <= 1'b1;
        reg_rdata  <= access_we ? '0 : access_rdata;
      end
    end else if (reg_req && !core_register) begin
      reg_ack   <= 1'b1;
      reg_rdata <= local_rdata;
    end else if (start_access) begin
      access_req <= 1'b1;
    end
  end

  // ACCESS PAYLOAD
  // No reset, so that a cfg_clk reset while the core samples these flops leaves the
  // write whole or dropped, never torn. They load only when an access starts.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_n && start_access) begin
      access_we    <= reg_we;
      access_addr  <= reg_addr[2:0];
      access_wdata <= reg_wdata[4:0];
    end
  end

endmodule
