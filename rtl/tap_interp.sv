module tap_interp #(
  parameter int TAPS = 24
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    tm_rev,
  input  logic [11:0]             tm_ramp,
  input  logic                    slice_load,
  input  logic [1:0]              grid_phase,
  input  logic                    frame_seen,
  input  logic [6:0]              lead,
  input  logic                    swap_hold,
  input  logic                    tap_req,
  input  logic                    tap_we,
  input  logic [12:0]             tap_addr,
  input  logic [11:0]             tap_wdata,
  output logic                    tap_ack,
  output logic [11:0]             tap_rdata,
  output logic                    rev_accept,
  output logic [6:0]              lead_used,
  output logic [1:0]              turn_offset,
  output logic                    swap_done,
  output logic [3:0]              swap_tap,
  output logic [1:0]              swap_offset,
  output logic                    turn_start,
  output logic                    shadow_write,
  output logic [TAPS/4-1:0][11:0] shadow_data
);

  localparam int GROUPS = TAPS / 4;

  // timing block inputs
  logic        rev_q;
  logic [11:0] ramp_q;
  logic        hold_sample_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rev_q <= 1'b0;
      ramp_q <= '0;
      hold_sample_q <= 1'b0;
    end else begin
      rev_q <= tm_rev;
      ramp_q <= tm_ramp;
      hold_sample_q <= swap_hold;
    end
  end

  // FIR input edges ahead
  // slice_load follows a grid phase of 1 four cycles later. The grid beyond the next four
  // cycles is the one that the grid phase shows now, since only a RELEASE write moves it.
  logic [2:0] slice_ahead_q;
  logic [2:0] slice_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_ahead_q <= '0;
    end else begin
      slice_ahead_q <= {slice_ahead_q[1:0], grid_phase == 2'd1};
    end
  end

  // cycles from this edge to the next FIR input edge
  always_comb begin
    if (slice_ahead_q[2]) begin
      slice_gap = 3'd1;
    end else if (slice_ahead_q[1]) begin
      slice_gap = 3'd2;
    end else if (slice_ahead_q[0]) begin
      slice_gap = 3'd3;
    end else begin
      slice_gap = 3'd4 + {1'b0, 2'd1 - grid_phase};
    end
  end

  // The slice grid is set by the first frame strobe after a reset and reaches slice_load a few
  // cycles later. A marker taken before that would place its boundary on the old grid, so markers
  // are taken only from seven cycles after that strobe on.
  logic       grid_ready_q;
  logic [2:0] grid_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_ready_q <= 1'b0;
      grid_count_q <= '0;
    end else if (!grid_ready_q && (frame_seen || grid_count_q != 3'd0)) begin
      grid_count_q <= grid_count_q + 3'd1;
      if (grid_count_q == 3'd6) begin
        grid_ready_q <= 1'b1;
      end
    end
  end

  // marker
  logic       pending_q;
  logic [6:0] count_q;
  logic       hold_q;
  logic [6:0] point_q;
  logic [4:0] fraction_q;
  logic [1:0] offset_ahead;

  assign rev_accept = rev_q & ~pending_q & grid_ready_q;

  always_comb begin
    if (lead < 7'd32) begin
      lead_used = 7'd32;
    end else if (lead > 7'd64) begin
      lead_used = 7'd64;
    end else begin
      lead_used = lead;
    end
  end

  // offset of the boundary on the grid ahead, at the marker and in every cycle while it is pending
  assign offset_ahead = (pending_q ? count_q[1:0] + 2'd1 : lead_used[1:0]) + grid_phase + 2'd2;

  // turn_offset gives the predicted offset at the marker and the actual one at the turn start
  assign turn_offset = pending_q ? count_q[1:0] : offset_ahead;

  // count_q runs down to 0 in the cycle that ends with the boundary edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      count_q <= '0;
      hold_q <= 1'b0;
      point_q <= '0;
      fraction_q <= '0;
    end else if (rev_accept) begin
      pending_q <= 1'b1;
      count_q <= lead_used - 7'd2;
      hold_q <= hold_sample_q;
      point_q <= ramp_q[11:5];
      fraction_q <= ramp_q[4:0];
    end else if (pending_q) begin
      count_q <= count_q - 7'd1;
      if (count_q == 7'd0) begin
        pending_q <= 1'b0;
      end
    end
  end

  // the turn starts at the last FIR input edge at or before the boundary
  assign turn_start = pending_q & slice_load & (count_q < {4'd0, slice_gap});
  assign swap_done = turn_start & ~hold_q;

  // swap steps
  // the offset is taken at the edge before every FIR input edge up to the
  // boundary, so that it holds the turn start's offset through the four tap
  // loads of the swap, whatever grid a RELEASE write set before.
  logic [1:0] swap_offset_q;
  logic [2:0] swap_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_offset_q <= '0;
      swap_q <= '0;
    end else begin
      if (pending_q && slice_ahead_q[2] && count_q != 7'd0) begin
        swap_offset_q <= count_q[1:0] - 2'd1;
      end
      swap_q <= {swap_q[1:0], swap_done};
    end
  end

  assign swap_tap = {swap_q, swap_done};
  assign swap_offset = swap_offset_q;

  // sequence
  // channel 1 is handled in steps 1 to 9 and channel 0 in steps 6 to 14.
  // each pass reads point r once and r1 four times, and blends one field a
  // cycle, from tap 0 of each group up to tap 3. the controls are decoded
  // a step ahead, so that every lane control leaves a flop.
  logic [3:0] step_q;
  logic [3:0] step_next;

  assign step_next = rev_accept ? 4'd1 : (step_q != 4'd0) ? step_q + 4'd1 : 4'd0;

  logic       reading;
  logic       read_channel;
  logic       read_next;
  logic       load_previous;
  logic [3:0] blend_field;
  logic       write_shadow;
  logic       blend_window;

  always_comb begin
    reading = step_next inside {[4'd1:4'd10]};
    read_channel = step_next inside {[4'd1:4'd5]};
    read_next = reading && !(step_next inside {4'd1, 4'd6});
    load_previous = step_next inside {4'd3, 4'd8};
    write_shadow = step_next inside {[4'd6:4'd9], [4'd11:4'd14]};
    blend_window = step_next inside {[4'd3:4'd13]};
    case (step_next)
      4'd4, 4'd9: blend_field = 4'b0001;
      4'd5, 4'd10: blend_field = 4'b0010;
      4'd6, 4'd11: blend_field = 4'b0100;
      4'd7, 4'd12: blend_field = 4'b1000;
      default: blend_field = 4'b0000;
    endcase
  end

  logic       reading_q;
  logic       read_channel_q;
  logic       read_next_q;
  logic       load_previous_q;
  logic [3:0] field_select_q;
  logic       shadow_write_q;
  logic       blend_window_north_q;
  logic       blend_window_south_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
      reading_q <= 1'b0;
      read_channel_q <= 1'b0;
      read_next_q <= 1'b0;
      load_previous_q <= 1'b0;
      field_select_q <= '0;
      shadow_write_q <= 1'b0;
      blend_window_north_q <= 1'b0;
      blend_window_south_q <= 1'b0;
    end else begin
      step_q <= step_next;
      reading_q <= reading;
      read_channel_q <= read_channel;
      read_next_q <= read_next;
      load_previous_q <= load_previous;
      // table reads share the field select. their data reaches memory_q two
      // cycles after the issue, which never falls in a blend step.
      field_select_q <= (blend_field != 4'd0) ? blend_field : 4'b0001 << tap_addr[1:0];
      shadow_write_q <= write_shadow;
      blend_window_north_q <= blend_window;
      blend_window_south_q <= blend_window;
    end
  end

  assign shadow_write = shadow_write_q;

  // read address, r1 held at 127
  logic [6:0] next_point;
  logic [7:0] read_addr;

  assign next_point = (point_q == 7'd127) ? 7'd127 : point_q + 7'd1;
  assign read_addr = {read_channel_q, read_next_q ? next_point : point_q};

  // tap table port
  logic        table_wait_q;
  logic [1:0]  table_read_q;
  logic        tap_ack_q;
  logic [11:0] tap_rdata_q;
  logic        table_issue;
  logic [11:0] table_field;

  assign table_issue = tap_req & ~table_wait_q & ~reading_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_wait_q <= 1'b0;
      table_read_q <= '0;
      tap_ack_q <= 1'b0;
      tap_rdata_q <= '0;
    end else begin
      if (table_issue) begin
        table_wait_q <= 1'b1;
      end else if (!tap_req) begin
        table_wait_q <= 1'b0;
      end
      table_read_q <= {table_read_q[0], table_issue & ~tap_we};
      tap_ack_q <= (table_issue & tap_we) | table_read_q[1];
      tap_rdata_q <= table_field & {12{table_read_q[1]}};
    end
  end

  assign tap_ack = tap_ack_q;
  assign tap_rdata = tap_rdata_q;

  // tap memories
  // taps at TAPS and above fall in groups that have no memory, so they read
  // zero and their writes are acknowledged and lost.
  logic [GROUPS-1:0][47:0] memory_q;

  for (genvar g = 0; g < GROUPS; g++) begin : g_memory
    logic enable;

    assign enable = reading_q | (table_issue & (int'(tap_addr[4:2]) == g));

    tap_mem u_tap_mem (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (enable),
      .write   (tap_we & ~reading_q),
      .addr    (reading_q ? read_addr : tap_addr[12:5]),
      .wdata   ({4{tap_wdata}}),
      .wmask   (48'hfff << (12 * tap_addr[1:0])),
      .rdata_q (memory_q[g])
    );
  end

  // field select
  logic [GROUPS-1:0][11:0] field;

  always_comb begin
    field = '0;
    table_field = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int t = 0; t < 4; t++) begin
        field[g] = field[g] | (memory_q[g][12*t +: 12] & {12{field_select_q[t]}});
      end
      if (int'(tap_addr[4:2]) == g) begin
        table_field = field[g];
      end
    end
  end

  // blend, b = floor((a_r * (32 - f) + a_r1 * f) / 32)
  // the pipeline is clocked in steps 3 to 13 only. memories 0 to GROUPS/2 - 1
  // stand in the north row and the others in the south row. each row's gates
  // take the window flop of their own row, because a flop placed in one row
  // launches too late for the early clock of a gate in the other.
  logic [GROUPS-1:0][47:0] previous_q;
  logic [GROUPS-1:0][11:0] low_q;
  logic [GROUPS-1:0][12:0] difference_q;
  logic [GROUPS-1:0][11:0] blend;
  logic [GROUPS-1:0][11:0] blend_q;
  logic [GROUPS-1:0]       blend_clk;

  for (genvar g = 0; g < GROUPS; g++) begin : g_blend
    logic               window;
    logic signed [17:0] scaled;

    assign window = (g < GROUPS / 2) ? blend_window_north_q : blend_window_south_q;

    clock_gate u_blend_gate (
      .clk         (clk),
      .enable      (window || !rst_n),
      .test_enable (scan_en),
      .clk_gated   (blend_clk[g])
    );

    assign scaled = $signed({low_q[g], 5'd0}) + $signed(difference_q[g]) * $signed({1'b0, fraction_q});
    assign blend[g] = 12'(scaled >>> 5);

    always_ff @(posedge blend_clk[g] or negedge rst_n) begin
      if (!rst_n) begin
        previous_q[g] <= '0;
        low_q[g] <= '0;
        difference_q[g] <= '0;
        blend_q[g] <= '0;
      end else begin
        if (load_previous_q) begin
          previous_q[g] <= memory_q[g];
        end else begin
          previous_q[g] <= {12'd0, previous_q[g][47:12]};
        end
        low_q[g] <= previous_q[g][11:0];
        difference_q[g] <= 13'($signed(field[g])) - 13'($signed(previous_q[g][11:0]));
        blend_q[g] <= blend[g];
      end
    end
  end

  assign shadow_data = blend_q;

endmodule
