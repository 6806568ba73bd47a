module slice_sum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] sample_data,
  input  logic        sample_start,
  input  logic        sample_first,
  output logic [15:0] slice_data,
  output logic        slice_load,
  output logic        slice_first
);

  logic [15:0] sum_q;
  logic        sum_first_q;
  logic [15:0] slice_q;
  logic        slice_marked_q;
  logic        load_q;
  logic        slice_load_q;
  logic        slice_first_q;

  logic [15:0] sample_wide;

  assign sample_wide = {{2{sample_data[13]}}, sample_data};

  // running sum, handed to the slice register when the next slice starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
      sum_first_q <= 1'b0;
      slice_q <= '0;
      slice_marked_q <= 1'b0;
    end else if (sample_start) begin
      sum_q <= sample_wide;
      sum_first_q <= sample_first;
      slice_q <= sum_q;
      slice_marked_q <= sum_first_q;
    end else begin
      sum_q <= sum_q + sample_wide;
    end
  end

  // slice_q holds for four cycles, and the load strobe marks the second of them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q <= 1'b0;
      slice_load_q <= 1'b0;
      slice_first_q <= 1'b0;
    end else begin
      load_q <= sample_start;
      slice_load_q <= load_q;
      slice_first_q <= load_q && slice_marked_q;
    end
  end

  assign slice_data = slice_q;
  assign slice_load = slice_load_q;
  assign slice_first = slice_first_q;

endmodule
