module mon_pipe (
  input  logic         clk,
  input  logic [127:0] mon_in,
  output logic [127:0] mon_out
);

  logic [127:0] north_q;
  logic [127:0] south_q;

  // no reset, so that the bus keeps passing through a core reset
  always_ff @(posedge clk) begin
    north_q <= mon_in;
    south_q <= north_q;
  end

  assign mon_out = south_q;

endmodule
