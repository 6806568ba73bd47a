module turn_corr_compare (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] drive0_in,
  input  logic [15:0] drive1_in,
  output logic [15:0] dac0_out,
  output logic [15:0] dac1_out,
  output logic [1:0]  clipped,
  input  logic [15:0] y0,
  input  logic [15:0] y1,
  input  logic        y_valid,
  input  logic        y_turn_start,
  input  logic        rev_accept,
  input  logic [6:0]  lead_used,
  input  logic [1:0]  turn_offset,
  input  logic        corr_en,
  input  logic [6:0]  advance,
  input  logic        delay_req,
  input  logic        delay_we,
  input  logic [8:0]  delay_addr,
  input  logic [15:0] delay_wdata,
  output logic        delay_ack,
  output logic [15:0] delay_rdata_taken,
  output logic [8:0]  turn_length,
  output logic        turn_valid
);

  logic [15:0] delay_rdata;

  // release 1.1 has no scan enable, so the ports are joined by name
  turn_corr u_turn_corr (.*);

  // the register file takes the read data only with the acknowledge
  assign delay_rdata_taken = delay_ack ? delay_rdata : 16'd0;

endmodule
