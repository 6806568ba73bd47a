// Pin model of the delay memory for the comparison. A read loads A_DOUT, a write
// with A_REN high writes through, and A_DOUT holds otherwise, from a free start.
// The stored word is a black box, so that both designs read the same free word
// and the check compares, at the box's pins, every write and the address of
// every read.

module delay_word (
  input         clk,
  input         write,
  input  [7:0]  write_address,
  input  [31:0] write_data,
  input  [31:0] write_mask,
  input         read,
  input  [7:0]  read_address,
  output [31:0] word
);
endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  wire        write = A_MEN && A_WEN;
  wire        read = A_MEN && A_REN;
  wire [31:0] word;
  reg  [31:0] dout_q;

  delay_word u_word (
    .clk           (A_CLK),
    .write         (write),
    .write_address (write ? A_ADDR : 8'd0),
    .write_data    (write ? A_DIN & A_BM : 32'd0),
    .write_mask    (write ? A_BM : 32'd0),
    .read          (read),
    .read_address  (read ? A_ADDR : 8'd0),
    .word          (word)
  );

  always @(posedge A_CLK) begin
    if (read) begin
      dout_q <= A_WEN ? (word & ~A_BM) | (A_DIN & A_BM) : word;
    end
  end

  assign A_DOUT = dout_q;

endmodule
