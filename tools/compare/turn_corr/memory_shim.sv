// Release 1.2's delay memory behind release 1.1's ports, with the scan enable held low. The
// comparison renames release 1.2's module turn_mem to turn_mem_r12 in its copy. The same file
// serves the memory alone and the release 1.1 correction unit that holds release 1.2's memory,
// so that both proofs are about one design of the memory.
module turn_mem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] wmask,
  output logic [31:0] rdata_q
);

  turn_mem_r12 u_turn_mem (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .enable  (enable),
    .write   (write),
    .addr    (addr),
    .wdata   (wdata),
    .wmask   (wmask),
    .rdata_q (rdata_q)
  );

endmodule
