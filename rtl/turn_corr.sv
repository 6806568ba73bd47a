module turn_corr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dac_rst_n,
  input  logic        scan_en,

  input  logic [15:0] drive0_in,
  input  logic [15:0] drive1_in,
  output logic [15:0] dac0_out,
  output logic [15:0] dac1_out,
  output logic [1:0]  clipped,

  input  logic [15:0] y0,
  input  logic [15:0] y1,
  input  logic        y_valid,
  input  logic        y_turn_start,

  input  logic        rev_accept,
  input  logic [6:0]  lead_used,
  input  logic [1:0]  turn_offset,
  input  logic        slice_load,
  input  logic        turn_start,

  input  logic        corr_en,
  input  logic [6:0]  advance,

  input  logic        delay_req,
  input  logic        delay_we,
  input  logic [8:0]  delay_addr,
  input  logic [15:0] delay_wdata,
  output logic        delay_ack,
  output logic [15:0] delay_rdata,

  output logic [8:0]  turn_length,
  output logic        turn_valid,
  output logic        turn_overrun
);

  // marker timing
  logic [10:0] marker_age_q;
  logic [6:0]  lead_q;
  logic [6:0]  advance_q;
  logic [1:0]  turn_offset_q;
  logic [5:0]  start_at_q;
  logic        accept1_q;
  logic [8:0]  slice_count_q;
  logic [8:0]  length_next_q;
  logic        valid_next_q;
  logic [8:0]  turn_length_q;
  logic        turn_valid_q;

  logic signed [8:0] start_margin;
  logic [6:0]        edges_ahead;
  logic [9:0]        slices_at_marker;
  logic              count_valid;

  // the age counter rests at its ceiling after reset, so that neither compare fires
  // before the first marker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_age_q <= '1;
    end else if (rev_accept) begin
      marker_age_q <= 11'd1;
    end else if (marker_age_q != '1) begin
      marker_age_q <= marker_age_q + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_q        <= '0;
      advance_q     <= '0;
      turn_offset_q <= '0;
    end else if (rev_accept) begin
      lead_q        <= lead_used;
      advance_q     <= advance;
      turn_offset_q <= turn_offset;
    end
  end

  // the age reaches max(lead - ADVANCE, 12) - 7 in the cycle that ends with edge R - 6
  assign start_margin = $signed({2'b00, lead_q}) - $signed({2'b00, advance_q}) - 9'sd7;

  // Slices of the open turn, counted at their FIR input edges, because after a RELEASE write a
  // slice can be shorter or longer than four edges. The count rests at its ceiling after reset,
  // so that the turn before the first boundary is longer than 256 slices.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_count_q <= '1;
    end else if (turn_start) begin
      slice_count_q <= 9'd1;
    end else if (slice_load && (slice_count_q != '1)) begin
      slice_count_q <= slice_count_q + 9'd1;
    end
  end

  // In the cycle after the accept, which ends with edge M + 2, the FIR input edges still to come
  // before e = M + lead - p lie on the grid of e, and there are (e - M - 2) / 4 of them.
  assign edges_ahead      = lead_q - {5'b0, turn_offset_q} - 7'd2;
  assign slices_at_marker = {1'b0, slice_count_q} + {5'b0, edges_ahead[6:2]};

  // at the turn start the count is the length, whatever the grid did since the marker
  assign count_valid = slice_count_q <= 9'd256;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept1_q     <= 1'b0;
      start_at_q    <= '0;
      length_next_q <= '0;
      valid_next_q  <= 1'b0;
    end else begin
      accept1_q <= rev_accept;
      if (accept1_q) begin
        start_at_q    <= (start_margin < 9'sd5) ? 6'd5 : start_margin[5:0];
        length_next_q <= slices_at_marker[8:0];
        valid_next_q  <= slices_at_marker <= 10'd256;
      end else if (turn_start) begin
        length_next_q <= slice_count_q;
        valid_next_q  <= count_valid;
      end
    end
  end

  // last complete turn, from edge B + 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_length_q <= '0;
      turn_valid_q  <= 1'b0;
    end else if (marker_age_q == {4'b0, lead_q}) begin
      turn_valid_q <= valid_next_q;
      if (valid_next_q) begin
        turn_length_q <= length_next_q;
      end
    end
  end

  assign turn_length = turn_length_q;
  assign turn_valid  = turn_valid_q;

  // read pass sequencing
  logic        prefetch0_q;
  logic        prefetch1_q;
  logic        start_q;
  logic        pass_open_q;
  logic [8:0]  pass_length_q;
  logic        pass_valid_q;
  logic [8:0]  word_q;
  logic [1:0]  phase_q;
  logic        fetch1_q;
  logic        fetch2_q;
  logic [31:0] current_q;
  logic [31:0] next_q;

  logic        live;
  logic        pass_read;
  logic        prefetch_read;
  logic        read_now;
  logic [7:0]  read_addr;
  logic [31:0] fetched;
  logic [31:0] mem_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch0_q <= 1'b0;
      prefetch1_q <= 1'b0;
      start_q     <= 1'b0;
    end else begin
      prefetch0_q <= marker_age_q == {5'b0, start_at_q};
      prefetch1_q <= prefetch0_q;
      start_q     <= prefetch1_q;
    end
  end

  // words 0 and 1 of a new pass are read in the last two cycles of the old pass,
  // which reads nothing it still needs from then on
  assign live          = pass_valid_q && (word_q <= pass_length_q);
  assign pass_read     = (phase_q == 2'd2) && live && !prefetch0_q && !prefetch1_q && !start_q;
  assign prefetch_read = (prefetch0_q || prefetch1_q) && valid_next_q;
  assign read_now      = pass_read || prefetch_read;

  // word L of a pass is word 0 of the turn now being written
  always_comb begin
    if (prefetch0_q) begin
      read_addr = 8'd0;
    end else if (prefetch1_q) begin
      read_addr = 8'd1;
    end else if (word_q == pass_length_q) begin
      read_addr = 8'd0;
    end else begin
      read_addr = word_q[7:0];
    end
  end

  assign fetched = fetch2_q ? mem_rdata : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch1_q <= 1'b0;
      fetch2_q <= 1'b0;
    end else begin
      fetch1_q <= read_now;
      fetch2_q <= fetch1_q;
    end
  end

  // A pass that starts ahead of the turn start takes the length predicted at the marker, and the
  // count replaces it at the turn start, in case a RELEASE write has moved the grid since.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_open_q <= 1'b0;
    end else if (accept1_q) begin
      pass_open_q <= 1'b0;
    end else if (start_q) begin
      pass_open_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_length_q <= '0;
      pass_valid_q  <= 1'b0;
      word_q        <= '0;
      phase_q       <= '0;
    end else if (start_q) begin
      pass_length_q <= turn_start ? slice_count_q : length_next_q;
      pass_valid_q  <= turn_start ? count_valid : valid_next_q;
      word_q        <= 9'd2;
      phase_q       <= '0;
    end else begin
      if (turn_start && pass_open_q) begin
        pass_length_q <= slice_count_q;
        pass_valid_q  <= count_valid;
      end
      phase_q <= phase_q + 2'd1;
      if (pass_read) begin
        word_q <= word_q + 9'd1;
      end
    end
  end

  // interpolation points
  logic current_clk;
  logic next_clk;

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (start_q || phase_q == 2'd3 || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (current_clk)
  );

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (phase_q == 2'd0 || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (next_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_q <= '0;
    end else begin
      current_q <= start_q ? fetched : next_q;
    end
  end

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_q <= '0;
    end else begin
      next_q <= fetched;
    end
  end

  // write side
  logic [8:0]  write_word_q;
  logic        writing_q;
  logic [31:0] hold_q;
  logic [7:0]  hold_addr_q;
  logic        hold_pending_q;
  logic        write_now;

  assign write_now = hold_pending_q && !read_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word_q   <= '0;
      writing_q      <= 1'b0;
      hold_addr_q    <= '0;
      hold_pending_q <= 1'b0;
    end else begin
      if (write_now) begin
        hold_pending_q <= 1'b0;
      end
      if (y_valid && y_turn_start) begin
        hold_addr_q    <= '0;
        hold_pending_q <= 1'b1;
        write_word_q   <= 9'd1;
        writing_q      <= 1'b1;
      end else if (y_valid && writing_q) begin
        if (write_word_q[8]) begin
          writing_q <= 1'b0;
        end else begin
          hold_addr_q    <= write_word_q[7:0];
          hold_pending_q <= 1'b1;
          write_word_q   <= write_word_q + 9'd1;
        end
      end
    end
  end

  // slices past the 256th of an open turn
  assign turn_overrun = y_valid && write_word_q[8] && !y_turn_start;

  // holding register
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      ((y_valid && (y_turn_start || (writing_q && !write_word_q[8]))) || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= '0;
    end else begin
      hold_q <= {y1, y0};
    end
  end

  // table port
  logic table_issue_q;
  logic table_ack_q;
  logic table_now;

  assign table_now = delay_req && !table_issue_q && !table_ack_q && !read_now && !hold_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_issue_q <= 1'b0;
      table_ack_q   <= 1'b0;
    end else begin
      table_issue_q <= table_now;
      table_ack_q   <= table_issue_q;
    end
  end

  assign delay_ack   = table_ack_q;
  assign delay_rdata = delay_addr[8] ? mem_rdata[31:16] : mem_rdata[15:0];

  // delay memory
  logic        mem_enable;
  logic        mem_write;
  logic [7:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_wmask;

  always_comb begin
    mem_enable = read_now || write_now || table_now;
    mem_write  = write_now || (table_now && delay_we);
    if (read_now) begin
      mem_addr = read_addr;
    end else if (write_now) begin
      mem_addr = hold_addr_q;
    end else begin
      mem_addr = delay_addr[7:0];
    end
    if (write_now) begin
      mem_wdata = hold_q;
      mem_wmask = '1;
    end else begin
      mem_wdata = {delay_wdata, delay_wdata};
      mem_wmask = {{16{delay_addr[8]}}, {16{!delay_addr[8]}}};
    end
  end

  turn_mem u_turn_mem (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (mem_enable),
    .write   (mem_write),
    .addr    (mem_addr),
    .wdata   (mem_wdata),
    .wmask   (mem_wmask),
    .rdata_q (mem_rdata)
  );

  // interpolation and subtraction per channel
  logic [1:0]  phase_a_q;
  logic [31:0] drive_in;
  logic [31:0] dac_out;

  assign drive_in = {drive1_in, drive0_in};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_a_q <= '0;
    end else begin
      phase_a_q <= phase_q;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic signed [15:0] current;
    logic signed [15:0] next;
    logic signed [16:0] slope_q;
    logic signed [15:0] base_a_q;
    logic signed [15:0] base_b_q;
    logic signed [18:0] step_q;
    logic signed [15:0] corr_q;
    logic signed [15:0] drive_q;
    logic signed [15:0] result_q;
    logic        [15:0] dac_q;
    logic signed [18:0] step;
    logic signed [15:0] corr;
    logic signed [16:0] difference;
    logic               clip;
    logic               clip_q;

    assign current = current_q[16*c +: 16];
    assign next    = next_q[16*c +: 16];

    // corr = v(j) + floor(u * (v(j+1) - v(j)) / 4), which never leaves the range of v
    assign step       = (phase_a_q[0] ? 19'(slope_q) : 19'sd0) + (phase_a_q[1] ? 19'(slope_q) <<< 1 : 19'sd0);
    assign corr       = base_b_q + 16'(step_q >>> 2);
    assign difference = 17'(drive_q) - 17'(corr_q);
    assign clip       = difference[16] != difference[15];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slope_q  <= '0;
        base_a_q <= '0;
        base_b_q <= '0;
        step_q   <= '0;
        corr_q   <= '0;
      end else begin
        slope_q  <= 17'(next) - 17'(current);
        base_a_q <= current;
        base_b_q <= base_a_q;
        step_q   <= step;
        corr_q   <= corr_en ? corr : 16'sd0;
      end
    end

    // the output stage takes the core reset at once, so that the DAC ports are zero from its assertion
    always_ff @(posedge clk or negedge dac_rst_n) begin
      if (!dac_rst_n) begin
        drive_q  <= '0;
        result_q <= '0;
        clip_q   <= 1'b0;
        dac_q    <= '0;
      end else begin
        drive_q <= drive_in[16*c +: 16];
        clip_q  <= clip;
        if (clip) begin
          result_q <= difference[16] ? 16'sh8000 : 16'sh7fff;
        end else begin
          result_q <= difference[15:0];
        end
        dac_q <= result_q;
      end
    end

    assign dac_out[16*c +: 16] = dac_q;
    assign clipped[c]          = clip_q;
  end

  assign dac0_out = dac_out[15:0];
  assign dac1_out = dac_out[31:16];

endmodule
