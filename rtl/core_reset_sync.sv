module core_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic memory_rst_out_n
);

  logic stage1_q;
  logic stage2_q;
  logic memory_stage1_q;
  logic memory_stage2_q;

  // The first stage takes a one only once the memory side has taken the reset, so that a
  // pulse shorter than a cycle still reaches both sides, and keeps it once released.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= stage2_q | ~memory_stage2_q;
      stage2_q <= stage1_q;
    end
  end

  // The memory side synchronizes the core side's assertion in two flops without an
  // asynchronous clear, and is released together with the core side through the OR.
  always_ff @(posedge clk) begin
    memory_stage1_q <= stage2_q;
    memory_stage2_q <= memory_stage1_q;
  end

  // held inactive in test mode, so that shifting through these flops resets nothing
  assign rst_out_n        = stage2_q | test_mode;
  assign memory_rst_out_n = stage2_q | memory_stage2_q | test_mode;

endmodule
