// Pin models of the two SRAMs with the BIST pins tied off. A write with A_REN high
// writes through to A_DOUT, a read loads A_DOUT, and A_DOUT holds otherwise. The
// stored word is not kept: the harness gives both copies the same free word and
// checks that they write and address alike. A_DOUT before the first read is a
// free constant, also shared.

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

  (* keep *) wire [47:0] word;
  (* keep *) wire [47:0] start_word;
  (* keep *) wire [104:0] write_digest;
  (* keep *) wire use_word;
  (* keep *) wire [7:0] use_address;
  logic [47:0] dout_q = '0;
  logic loaded = 1'b0;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_REN) begin
      dout_q <= A_WEN ? (word & ~A_BM) | (A_DIN & A_BM) : word;
      loaded <= 1'b1;
    end
  end

  assign A_DOUT = loaded ? dout_q : start_word;
  assign write_digest = (A_MEN && A_WEN) ? {1'b1, A_ADDR, A_DIN & A_BM, A_BM} : '0;
  assign use_word = A_MEN && A_REN;
  assign use_address = A_ADDR;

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

  (* keep *) wire [31:0] word;
  (* keep *) wire [31:0] start_word;
  (* keep *) wire [72:0] write_digest;
  (* keep *) wire use_word;
  (* keep *) wire [7:0] use_address;
  logic [31:0] dout_q = '0;
  logic loaded = 1'b0;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_REN) begin
      dout_q <= A_WEN ? (word & ~A_BM) | (A_DIN & A_BM) : word;
      loaded <= 1'b1;
    end
  end

  assign A_DOUT = loaded ? dout_q : start_word;
  assign write_digest = (A_MEN && A_WEN) ? {1'b1, A_ADDR, A_DIN & A_BM, A_BM} : '0;
  assign use_word = A_MEN && A_REN;
  assign use_address = A_ADDR;

endmodule

// clock gate cell, a latch open while CLK is low
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  logic open_q;

  always_latch begin
    if (!CLK) open_q = GATE | SCE;
  end

  assign GCLK = CLK & open_q;

endmodule
