module fir_sum #(
  parameter int TAPS = 24
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      slice_load,
  input  logic                      turn_start,
  input  logic [TAPS/4-1:0][29:0]   partial0,
  input  logic [TAPS/4-1:0][29:0]   partial1,
  output logic [15:0]               y0,
  output logic [15:0]               y1,
  output logic                      y_valid,
  output logic                      y_turn_start,
  output logic [1:0]                saturated
);

  localparam int GROUPS = TAPS / 4;
  localparam int LEVELS = $clog2(GROUPS);
  localparam int WIDTH = 30 + LEVELS;

  // a slice loaded at edge e leaves the groups after edge e + 5 and y_q after e + LEVELS + 6
  localparam int LATENCY = LEVELS + 7;

  logic [LATENCY-1:0] valid_q;

  // adder tree, level L clocked only at edge e + L + 5, which takes the finished slice
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int INPUTS = (GROUPS + (1 << (level - 1)) - 1) >> (level - 1);
    localparam int NODES = (INPUTS + 1) / 2;
    localparam int SUM_WIDTH = 30 + level;

    logic [1:0][INPUTS-1:0][SUM_WIDTH-2:0] operand;
    logic [1:0][NODES-1:0][SUM_WIDTH-1:0]  sum_q;
    logic                                  sum_clk;

    clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (valid_q[level+4] || !rst_n),
      .test_enable (scan_en),
      .clk_gated   (sum_clk)
    );

    if (level == 1) begin : g_groups
      assign operand[0] = partial0;
      assign operand[1] = partial1;
    end else begin : g_inner
      assign operand = g_level[level-1].sum_q;
    end

    always_ff @(posedge sum_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_q <= '0;
      end else begin
        for (int c = 0; c < 2; c++) begin
          for (int i = 0; i < NODES; i++) begin
            if (2 * i + 1 < INPUTS) begin
              sum_q[c][i] <= SUM_WIDTH'($signed(operand[c][2*i])) + SUM_WIDTH'($signed(operand[c][2*i+1]));
            end else begin
              sum_q[c][i] <= SUM_WIDTH'($signed(operand[c][2*i]));
            end
          end
        end
      end
    end
  end

  // scale and saturate, into y_q at edge e + LEVELS + 6 only
  logic [1:0][WIDTH-1:0] total;
  logic [1:0]            overflow;
  logic [1:0][15:0]      result;
  logic [1:0][15:0]      y_q;

  assign total = g_level[LEVELS].sum_q;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      overflow[c] = total[c][WIDTH-1:26] != {(WIDTH - 26){total[c][WIDTH-1]}};
      if (!overflow[c]) begin
        result[c] = total[c][26:11];
      end else if (total[c][WIDTH-1]) begin
        result[c] = 16'h8000;
      end else begin
        result[c] = 16'h7fff;
      end
    end
  end

  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (valid_q[LATENCY-2] || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_q <= '0;
    end else begin
      y_q <= result;
    end
  end

  assign y0 = y_q[0];
  assign y1 = y_q[1];

  // slice and turn flags
  logic [LATENCY-1:0] turn_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      turn_q <= '0;
    end else begin
      valid_q <= {valid_q[LATENCY-2:0], slice_load};
      turn_q <= {turn_q[LATENCY-2:0], turn_start};
    end
  end

  assign y_valid = valid_q[LATENCY-1];
  assign y_turn_start = turn_q[LATENCY-1];

  // saturation event, counted only in the cycle that holds a finished slice, since the
  // partial sums of the three cycles between may saturate while the finished sum does not
  logic [1:0] saturated_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_q <= '0;
    end else begin
      saturated_q <= valid_q[LATENCY-2] ? overflow : 2'b00;
    end
  end

  assign saturated = saturated_q;

endmodule
