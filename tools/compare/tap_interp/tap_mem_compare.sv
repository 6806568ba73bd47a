// The interpolator takes a memory's output register two cycles after the read
// (load_previous_q, the blend field selects and table_read_q[1]), so rdata_q is
// compared in those cycles.
module tap_mem_compare (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  input  logic [47:0] wmask,
  output logic [47:0] rdata_taken
);

  logic [47:0] rdata_q;
  logic [1:0]  since_read_q;

  // release 1.1 has no scan_en, which .* then leaves out
  tap_mem u_memory (.*);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_read_q <= '0;
    end else begin
      since_read_q <= {since_read_q[0], enable & ~write};
    end
  end

  assign rdata_taken = since_read_q[1] ? rdata_q : 48'd0;

endmodule
