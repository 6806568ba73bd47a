module fir_sum_compare #(
  parameter int TAPS = 24
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    slice_load,
  input  logic                    turn_start,
  input  logic [TAPS/4-1:0][29:0] partial0,
  input  logic [TAPS/4-1:0][29:0] partial1,
  output logic [15:0]             y0_taken,
  output logic [15:0]             y1_taken,
  output logic                    y_valid,
  output logic                    y_turn_start,
  output logic [1:0]              saturated
);

  logic [15:0] y0;
  logic [15:0] y1;

  // release 1.1 has no scan_en port, which the wildcard then leaves out
  fir_sum #(
    .TAPS (TAPS)
  ) u_fir_sum (.*);

  // the correction unit takes y0 and y1 only while y_valid is high
  assign y0_taken = y_valid ? y0 : '0;
  assign y1_taken = y_valid ? y1 : '0;

endmodule
