// Outputs as their readers take them: the shadow taps load shadow_data only on
// shadow_write, and the register file takes tap_rdata only with tap_ack. The
// table port is driven as the register file drives it.
module tap_interp_compare #(
  parameter int TAPS = 24
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    tm_rev,
  input  logic [11:0]             tm_ramp,
  input  logic                    slice_load,
  input  logic                    frame_seen,
  input  logic [6:0]              lead,
  input  logic                    swap_hold,
  input  logic                    request,
  input  logic                    request_we,
  input  logic [12:0]             request_addr,
  input  logic [11:0]             request_wdata,
  output logic                    tap_ack,
  output logic [11:0]             tap_rdata_taken,
  output logic                    rev_accept,
  output logic [6:0]              lead_used,
  output logic [1:0]              turn_offset,
  output logic                    swap_done,
  output logic                    turn_start,
  output logic                    shadow_write,
  output logic [TAPS/4-1:0][11:0] shadow_data_taken
);

  logic [11:0]             tap_rdata;
  logic [TAPS/4-1:0][11:0] shadow_data;

  // a request is low in reset and held with its command up to the acknowledge
  logic        tap_req;
  logic        tap_we;
  logic [12:0] tap_addr;
  logic [11:0] tap_wdata;
  logic        held_q;
  logic        held_we_q;
  logic [12:0] held_addr_q;
  logic [11:0] held_wdata_q;

  assign tap_req = rst_n & (held_q | request);
  assign tap_we = held_q ? held_we_q : request_we;
  assign tap_addr = held_q ? held_addr_q : request_addr;
  assign tap_wdata = held_q ? held_wdata_q : request_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= 1'b0;
      held_we_q <= 1'b0;
      held_addr_q <= '0;
      held_wdata_q <= '0;
    end else begin
      held_q <= tap_req & ~tap_ack;
      held_we_q <= tap_we;
      held_addr_q <= tap_addr;
      held_wdata_q <= tap_wdata;
    end
  end

  // release 1.1 has no scan_en, which .* then leaves out
  tap_interp #(
    .TAPS (TAPS)
  ) u_unit (.*);

  assign tap_rdata_taken = tap_ack ? tap_rdata : 12'd0;
  assign shadow_data_taken = shadow_write ? shadow_data : '0;

endmodule
