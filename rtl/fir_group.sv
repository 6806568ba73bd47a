module fir_group (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             slice_load,
  input  logic [15:0]      slice_in,
  output logic [15:0]      slice_out,
  input  logic             shadow_write,
  input  logic [11:0]      shadow_data,
  input  logic [1:0][11:0] shadow_before,
  output logic [1:0][11:0] shadow_last,
  input  logic [3:0]       swap,
  input  logic [1:0]       swap_offset,
  output logic [29:0]      partial0,
  output logic [29:0]      partial1
);

  logic delay_clk;
  logic shadow_clk;

  // the gates also open in reset, because a two-state simulator sees no reset edge
  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (slice_load || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (delay_clk)
  );

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_write || swap[0] || swap[1] || swap[2] || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (shadow_clk)
  );

  // slice delay line
  logic [3:0][15:0] delay_q;

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_q <= '0;
    end else begin
      delay_q <= {delay_q[2:0], slice_in};
    end
  end

  assign slice_out = delay_q[3];

  // shadow taps
  // the shadow taps are a shift register written eight times a marker, tap 0
  // up to tap 3 of channel 1 and then of channel 0, so that element 4c + 3 - t
  // holds blended tap t of channel c after the last write. the swap shifts it
  // once a cycle, which brings tap j of channel c to element 4c + 3 in cycle j
  // of the swap and tap j - 1 to element 4c + 4.
  logic [8:0][11:0] shadow_q;

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_q <= '0;
    end else begin
      shadow_q <= {shadow_q[7:0], shadow_data};
    end
  end

  assign shadow_last[0] = shadow_q[0];
  assign shadow_last[1] = shadow_q[4];

  // re-time operands
  // swap bit j loads tap j of both channels at the edge that starts cycle j of
  // the first slice of the new set, which is the first cycle that reads it.
  // one re-timer a channel therefore serves the four taps in turn. tap 0 takes
  // tap 3 of the group before.
  logic [1:0][11:0] current;
  logic [1:0][11:0] neighbour;

  for (genvar c = 0; c < 2; c++) begin : g_operand
    assign current[c] = shadow_q[4*c+3];
    assign neighbour[c] = swap[0] ? shadow_before[c] : shadow_q[4*c+4];
  end

  // re-time, h = floor((p * b[i] + (4 - p) * b[i - 1]) / 4)
  logic [1:0][11:0] retimed;

  for (genvar c = 0; c < 2; c++) begin : g_retime
    logic signed [11:0] later;
    logic signed [11:0] earlier;
    logic signed [13:0] weighted;

    assign later = current[c];
    assign earlier = neighbour[c];
    assign weighted = 14'(swap_offset[1] ? later : earlier) * 14'sd2
                    + 14'(swap_offset[0] ? later : earlier)
                    + 14'(earlier);
    assign retimed[c] = 12'(weighted >>> 2);
  end

  // active taps, one gate for each tap position
  logic [3:0][1:0][11:0] active;

  for (genvar j = 0; j < 4; j++) begin : g_active
    logic             active_clk;
    logic [1:0][11:0] active_q;

    clock_gate u_active_gate (
      .clk         (clk),
      .enable      (swap[j] || !rst_n),
      .test_enable (scan_en),
      .clk_gated   (active_clk)
    );

    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        active_q <= '0;
      end else begin
        active_q <= retimed;
      end
    end

    assign active[j] = active_q;
  end

  // cycle within the slice
  logic [3:0] cycle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_q <= '0;
    end else begin
      cycle_q <= {cycle_q[2:0], slice_load};
    end
  end

  // operand select
  logic [15:0]      sample;
  logic [1:0][11:0] tap;

  always_comb begin
    sample = '0;
    tap = '0;
    for (int j = 0; j < 4; j++) begin
      sample = sample | (delay_q[j] & {16{cycle_q[j]}});
      for (int c = 0; c < 2; c++) begin
        tap[c] = tap[c] | (active[j][c] & {12{cycle_q[j]}});
      end
    end
  end

  // multiply and accumulate
  logic signed [27:0] product0;
  logic signed [27:0] product1;
  logic signed [27:0] product0_q;
  logic signed [27:0] product1_q;
  logic signed [29:0] sum0_q;
  logic signed [29:0] sum1_q;

  assign product0 = $signed(tap[0]) * $signed(sample);
  assign product1 = $signed(tap[1]) * $signed(sample);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product0_q <= '0;
      product1_q <= '0;
    end else begin
      product0_q <= product0;
      product1_q <= product1;
    end
  end

  // the product of cycle 0 starts the sum of a slice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum0_q <= '0;
      sum1_q <= '0;
    end else if (cycle_q[1]) begin
      sum0_q <= 30'(product0_q);
      sum1_q <= 30'(product1_q);
    end else begin
      sum0_q <= sum0_q + 30'(product0_q);
      sum1_q <= sum1_q + 30'(product1_q);
    end
  end

  assign partial0 = sum0_q;
  assign partial1 = sum1_q;

endmodule
