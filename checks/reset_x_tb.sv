`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 7.518;
  localparam real RX_PERIOD = 15.036;
  localparam real CFG_PERIOD = 40.0;
  localparam real TEST_PERIOD = 40.0;
  // The resets are released between clock edges, and every reset synchronizer has released well
  // within five cycles of cfg_clk, the slowest clock.
  localparam real RELEASE = 401.7;
  localparam real SETTLE = 200.0;
  localparam real WINDOW = 4000.0;

  // clocks
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic test_clk = 1'b0;
  logic [3:0] rx_clk = '0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  always #(TEST_PERIOD / 2) test_clk = ~test_clk;

  // The lanes start at different phases, as recovered clocks do.
  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      #(1.3 + 3.7 * lane);
      forever #(RX_PERIOD / 2) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // resets
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [3:0] rx_rst_n = '0;

  initial begin
    #(RELEASE);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rx_rst_n = '1;
  end

  // inputs held at defined values
  logic [7:0] rx_data [4] = '{8'h50, 8'h51, 8'h52, 8'h53};
  logic [3:0] rx_ctrl = '0;
  logic [15:0] drive0_in = 16'h1234;
  logic [15:0] drive1_in = 16'hedcb;
  logic [127:0] mon_in = {8{16'ha5c3}};

  // outputs
  wire [15:0] dac0_out;
  wire [15:0] dac1_out;
  wire reg_ack;
  wire [15:0] reg_rdata;
  wire [127:0] mon_out;
  wire [7:0] scan_out;

  blff dut (
    .rx_clk0   (rx_clk[0]),
    .rx_clk1   (rx_clk[1]),
    .rx_clk2   (rx_clk[2]),
    .rx_clk3   (rx_clk[3]),
    .rx_rst0_n (rx_rst_n[0]),
    .rx_rst1_n (rx_rst_n[1]),
    .rx_rst2_n (rx_rst_n[2]),
    .rx_rst3_n (rx_rst_n[3]),
    .rx_data0  (rx_data[0]),
    .rx_data1  (rx_data[1]),
    .rx_data2  (rx_data[2]),
    .rx_data3  (rx_data[3]),
    .rx_ctrl0  (rx_ctrl[0]),
    .rx_ctrl1  (rx_ctrl[1]),
    .rx_ctrl2  (rx_ctrl[2]),
    .rx_ctrl3  (rx_ctrl[3]),
    .drive0_in (drive0_in),
    .drive1_in (drive1_in),
    .dac0_out  (dac0_out),
    .dac1_out  (dac1_out),
    .tm_frame  (1'b0),
    .tm_rev    (1'b0),
    .tm_ramp   (12'h000),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (16'h0000),
    .reg_wdata (16'h0000),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .mon_in    (mon_in),
    .mon_out   (mon_out),
    .test_clk  (test_clk),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // output bits under check
  // reg_rdata is held data, valid only while reg_ack is high after a read, and its register has no
  // reset on purpose. scan_out carries chain data, which counts only in shift mode. Neither is a
  // control output.
  localparam int BITS = 16 + 16 + 1;

  wire [BITS-1:0] watched = {reg_ack, dac1_out, dac0_out};

  function automatic string bit_name(int index);
    if (index < 16) return $sformatf("dac0_out[%0d]", index);
    if (index < 32) return $sformatf("dac1_out[%0d]", index - 16);
    return "reg_ack";
  endfunction

  logic seen [BITS] = '{default: 1'b0};
  realtime first_seen [BITS];
  string value_seen [BITS];
  int samples = 0;
  logic checking = 1'b0;

  initial begin
    #(RELEASE + SETTLE);
    checking = 1'b1;
    #(WINDOW);
    checking = 1'b0;
    report();
  end

  // sampled between the rising edges that move the outputs
  always @(negedge core_clk or negedge cfg_clk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < BITS; index++) begin
        if (!seen[index] && $isunknown(watched[index])) begin
          seen[index] = 1'b1;
          first_seen[index] = $realtime;
          value_seen[index] = watched[index] === 1'bz ? "z" : "x";
        end
      end
    end
  end

  task automatic report();
    int unknown = 0;
    $display("reset released at %0.1f ns, outputs checked from %0.1f to %0.1f ns, %0d samples",
      RELEASE, RELEASE + SETTLE, RELEASE + SETTLE + WINDOW, samples);
    for (int index = 0; index < BITS; index++) begin
      if (seen[index]) begin
        unknown++;
        $display("unknown  %s %s first at %0.1f ns", bit_name(index), value_seen[index], first_seen[index]);
      end
    end
    if (unknown == 0) begin
      $display("RESET X PASS: %0d output bits known after reset", BITS);
    end else begin
      $display("RESET X FAIL: %0d of %0d output bits unknown after reset", unknown, BITS);
      $fatal(1, "unknown outputs after reset");
    end
    $finish;
  endtask

endmodule
