// Cell models for the proof in SymbiYosys. The script joins the two copies'
// memories, so both see the same output and each checks that the other makes
// the same access. The output is free in every cycle, which also covers an
// output that holds between reads.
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

  // left undriven here, joined between the copies and then made free
  (* keep *) wire [47:0] word;

  wire write = A_MEN && A_WEN;
  wire read = A_MEN && A_REN;
  (* keep *) wire [105:0] access;
  (* keep *) wire [105:0] other_access;
  assign access = {write, read, (write || read) ? A_ADDR : 8'd0, write ? A_DIN & A_BM : 48'd0,
                   write ? A_BM : 48'd0};

  // the other copy's access, joined in by the harness script
  always @* begin
    assert (access == other_access);
  end

  assign A_DOUT = word;

endmodule

// latch open while the clock is low, as in the kit's integrated gate
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg open;

  always @* begin
    if (!CLK) begin
      open = GATE | SCE;
    end
  end

  assign GCLK = CLK & open;

endmodule
