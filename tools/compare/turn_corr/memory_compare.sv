// Top of the delay memory alone, for the comparison of the memories of release 1.1 and 1.2.
// The ports are release 1.1's, and the scan enable is held by the job and read by nothing.
module turn_mem_compare (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] wmask,
  output logic [31:0] rdata_q
);

  turn_mem u_turn_mem (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (enable),
    .write   (write),
    .addr    (addr),
    .wdata   (wdata),
    .wmask   (wmask),
    .rdata_q (rdata_q)
  );

endmodule
