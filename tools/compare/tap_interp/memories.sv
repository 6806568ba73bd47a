// Pin model of the tap memory for the comparison. The macro acts only on a
// write (A_MEN and A_WEN) or a read (A_MEN and A_REN), so its pins are reduced
// to that access and passed to a black box. The check compares the box's
// inputs in every cycle, and both versions share its output, which is free in
// every cycle and so also covers an A_DOUT that holds between reads.
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [47:0] A_DIN,
  input         A_DLY,
  output [47:0] A_DOUT,
  input  [47:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [47:0] A_BIST_DIN,
  input  [47:0] A_BIST_BM
);

  logic write;
  logic read;

  assign write = A_MEN && A_WEN;
  assign read = A_MEN && A_REN;

  memory_access u_access (
    .clk     (A_CLK),
    .write   (write),
    .read    (read),
    .address ((write || read) ? A_ADDR : 8'd0),
    .data    (write ? A_DIN & A_BM : 48'd0),
    .mask    (write ? A_BM : 48'd0),
    .dout    (A_DOUT)
  );

endmodule

module memory_access (
  input  logic        clk,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [47:0] data,
  input  logic [47:0] mask,
  output logic [47:0] dout
);
endmodule
