module reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  output logic        access_req,
  output logic        access_we,
  output logic [15:0] access_addr,
  output logic [15:0] access_wdata,
  input  logic        access_ack,
  input  logic [15:0] access_rdata
);

  logic        acknowledge;
  logic        request_q;
  logic        reg_ack_q;
  logic        held_we_q;
  logic [15:0] held_addr_q;
  logic [15:0] held_wdata_q;
  logic [15:0] reg_rdata_q;
  logic        take;

  sync_bits #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_ack),
    .q     (acknowledge)
  );

  // the acknowledge synchronizer reads low straight after a cfg reset, which is true
  // because the request has then been low for two cfg cycles at least and the core
  // drops its acknowledge within four core cycles of the request falling
  assign take = reg_req && !request_q && !reg_ack_q && core_ready && !acknowledge;

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      reg_ack_q <= 1'b0;
    end else if (take) begin
      request_q <= 1'b1;
    end else if (request_q && acknowledge) begin
      request_q <= 1'b0;
      reg_ack_q <= 1'b1;
    end else if (reg_ack_q && !reg_req) begin
      reg_ack_q <= 1'b0;
    end
  end

  // held access and read data have no reset, so that a cfg reset cannot change
  // an access that the core has already taken
  always_ff @(posedge clk) begin
    if (take) begin
      held_we_q    <= reg_we;
      held_addr_q  <= reg_addr;
      held_wdata_q <= reg_wdata;
    end
    if (request_q && acknowledge) begin
      reg_rdata_q <= access_rdata;
    end
  end

  assign access_req   = request_q;
  assign access_we    = held_we_q;
  assign access_addr  = held_addr_q;
  assign access_wdata = held_wdata_q;
  assign reg_ack      = reg_ack_q;
  assign reg_rdata    = reg_rdata_q;

endmodule
