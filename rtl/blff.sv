module blff #(
  parameter int TAPS = 24
) (
  // west, lanes
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic        rx_rst0_n,
  input  logic        rx_rst1_n,
  input  logic        rx_rst2_n,
  input  logic        rx_rst3_n,
  input  logic [7:0]  rx_data0,
  input  logic [7:0]  rx_data1,
  input  logic [7:0]  rx_data2,
  input  logic [7:0]  rx_data3,
  input  logic        rx_ctrl0,
  input  logic        rx_ctrl1,
  input  logic        rx_ctrl2,
  input  logic        rx_ctrl3,

  // east, drive, DAC and timing block
  input  logic [15:0] drive0_in,
  input  logic [15:0] drive1_in,
  output logic [15:0] dac0_out,
  output logic [15:0] dac1_out,
  input  logic        tm_frame,
  input  logic        tm_rev,
  input  logic [11:0] tm_ramp,

  // north, register port
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  // north and south corridors, core clock and monitor bus
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [127:0] mon_in,
  output logic [127:0] mon_out,

  // south, test
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
