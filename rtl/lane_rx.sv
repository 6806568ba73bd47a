module lane_rx #(
  parameter int STORED_BITS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [7:0]             rx_data,
  input  logic                   rx_ctrl,
  input  logic [3:0]             read_pointer,
  input  logic [2:0]             read_address,
  output logic [3:0]             write_pointer,
  output logic                   overflow,
  output logic                   read_marker,
  output logic [STORED_BITS-1:0] read_data
);

  logic [7:0]             data_q;
  logic                   ctrl_q;
  logic [STORED_BITS-1:0] previous_q;
  logic [3:0]             write_binary_q;
  logic [2:0]             write_gray_q;
  logic                   overflow_q;
  logic [7:0][STORED_BITS:0] entry_q;

  logic                   marker;
  logic [STORED_BITS-1:0] octet;
  logic [3:0]             write_binary_next;
  logic [3:0]             read_sync;
  logic [3:0]             read_binary_sync;
  logic                   full;

  // input register at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
      ctrl_q <= 1'b0;
    end else begin
      data_q <= rx_data;
      ctrl_q <= rx_ctrl;
    end
  end

  // marker detection and octet restore, keeping the top STORED_BITS bits
  always_comb begin
    marker = ctrl_q && data_q == 8'h7C;
    octet = marker ? previous_q : data_q[7 -: STORED_BITS];
  end

  // write side
  sync_bits #(
    .WIDTH (4)
  ) u_read_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_pointer),
    .q     (read_sync)
  );

  // The read pointer arrives late, so the writer can see more than eight entries
  // occupied. Any count of eight or more is taken as full.
  always_comb begin
    write_binary_next = write_binary_q + 4'd1;
    read_binary_sync = {read_sync[3], ^read_sync[3:2], ^read_sync[3:1], ^read_sync};
    full = (write_binary_q - read_binary_sync) >= 4'd8;
  end

  // writes never stall, and the read side recovers from an overrun
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_q <= '0;
      write_binary_q <= '0;
      write_gray_q <= '0;
      overflow_q <= 1'b0;
    end else begin
      previous_q <= octet;
      write_binary_q <= write_binary_next;
      write_gray_q <= write_binary_next[3:1] ^ write_binary_next[2:0];
      overflow_q <= full;
    end
  end

  // one gate an entry, open in the cycle that writes it
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_binary_q[2:0] == entry || !rst_n),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q[entry] <= {marker, octet};
    end
  end

  // the Gray and binary pointers share their top bit
  assign write_pointer = {write_binary_q[3], write_gray_q};
  assign overflow = overflow_q;

  // The core copies the entry at read_address at least one core cycle after the write that
  // made it readable and, at RELEASE up to 20, at least one cycle before its next write.
  assign {read_marker, read_data} = entry_q[read_address];

endmodule
