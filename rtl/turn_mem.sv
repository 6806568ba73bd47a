module turn_mem (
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

  logic        read;
  logic        read_issued_q;
  logic        read_clk;
  logic [31:0] dout;

  assign read = enable && !write;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // The flop resets to one, so that the register reloads the macro's held output in the
  // first cycle after a core reset, as it did when it loaded in every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued_q <= 1'b1;
    end else begin
      read_issued_q <= read;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued_q || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (read_clk)
  );

  // output register at the macro pins, nothing in front of it
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= dout;
    end
  end

endmodule
