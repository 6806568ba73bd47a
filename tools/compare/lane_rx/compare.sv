module lane_rx_taken #(
  parameter int STORED_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [7:0]           rx_data,
  input  logic                 rx_ctrl,
  input  logic [3:0]           read_pointer,
  input  logic [2:0]           read_address,
  output logic [3:0]           write_pointer,
  output logic                 overflow,
  output logic [STORED_BITS:0] read_taken
);

  logic                   read_marker;
  logic [STORED_BITS-1:0] read_data;
  logic [2:0]             write_address;
  logic [7:0]             written_q;

  // release 1.1 has no scan enable, so the ports are joined by name
  lane_rx #(
    .STORED_BITS (STORED_BITS)
  ) u_lane_rx (.*);

  // binary write address from the Gray pointer
  assign write_address[2] = write_pointer[3] ^ write_pointer[2];
  assign write_address[1] = write_address[2] ^ write_pointer[1];
  assign write_address[0] = write_address[1] ^ write_pointer[0];

  // entries written since the reset, the only ones that a reader may take
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_q <= '0;
    end else begin
      written_q[write_address] <= 1'b1;
    end
  end

  assign read_taken = written_q[read_address] ? {read_marker, read_data} : '0;

endmodule

module lane_rx_compare (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [7:0] high_rx_data,
  input  logic       high_rx_ctrl,
  input  logic [3:0] high_read_pointer,
  input  logic [2:0] high_read_address,
  output logic [3:0] high_write_pointer,
  output logic       high_overflow,
  output logic [8:0] high_read_taken,
  input  logic [7:0] low_rx_data,
  input  logic       low_rx_ctrl,
  input  logic [3:0] low_read_pointer,
  input  logic [2:0] low_read_address,
  output logic [3:0] low_write_pointer,
  output logic       low_overflow,
  output logic [6:0] low_read_taken
);

  // lanes 0 and 2 keep eight bits of an octet, lanes 1 and 3 six
  lane_rx_taken #(
    .STORED_BITS (8)
  ) u_high (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rx_data       (high_rx_data),
    .rx_ctrl       (high_rx_ctrl),
    .read_pointer  (high_read_pointer),
    .read_address  (high_read_address),
    .write_pointer (high_write_pointer),
    .overflow      (high_overflow),
    .read_taken    (high_read_taken)
  );

  lane_rx_taken #(
    .STORED_BITS (6)
  ) u_low (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rx_data       (low_rx_data),
    .rx_ctrl       (low_rx_ctrl),
    .read_pointer  (low_read_pointer),
    .read_address  (low_read_address),
    .write_pointer (low_write_pointer),
    .overflow      (low_overflow),
    .read_taken    (low_read_taken)
  );

endmodule
