module lane_deskew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  lane_rst_n,
  input  logic        tm_frame,
  input  logic [5:0]  release_slot,
  input  logic [15:0] write_pointer,
  input  logic [3:0]  buffer_overflow,
  input  logic [3:0]  read_marker,
  input  logic [15:0] read_high_octet,
  input  logic [11:0] read_low_octet,
  output logic [15:0] read_pointer,
  output logic [11:0] read_address,
  output logic        frame_seen,
  output logic [3:0]  lane_aligned,
  output logic [3:0]  lane_misalign,
  output logic [3:0]  lane_overflow,
  output logic [13:0] sample_data,
  output logic        sample_start,
  output logic        sample_first,
  output logic [1:0]  grid_phase
);

  // A marker is held at most 14 cycles ahead of its release slot. The earliest marker is
  // written at edge F + 4 and seen at F + 7, or at F + 6 where the core clock tree lags the
  // lane trees by more than the pointer crossing takes, which is 14 cycles ahead at
  // RELEASE = 20. A marker seen earlier has come before the window and would be rewritten
  // before the slot.
  localparam logic [5:0] HOLD_CYCLES = 6'd15;

  logic        frame_seen_q;
  logic        frame_known_q;
  logic [5:0]  count_q;
  logic [5:0]  offset_q;
  logic [13:0] sample_q;
  logic        sample_start_q;
  logic        sample_first_q;

  logic [5:0]  count_now;
  logic [5:0]  count_next;
  logic        release_now;
  logic        read_slot;
  logic        hold_open;
  logic [7:0]  high_octet [2];
  logic [5:0]  low_octet [2];
  logic [3:0]  aligned;
  logic [13:0] sample_next;

  // multiframe count
  always_comb begin
    count_now = frame_seen_q ? 6'd1 : count_q;
    count_next = count_now + 6'd1;
    release_now = frame_known_q && offset_q == 6'd0;
    read_slot = !offset_q[0];
    hold_open = frame_known_q && (6'd0 - offset_q) < HOLD_CYCLES;
  end

  // count_q is the index of the edge that ends the cycle, counted from edge F, and
  // offset_q the same index counted from the release slot. Until the first strobe after a
  // reset the count has no relation to the multiframe, so no lane is held or released.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_seen_q <= 1'b0;
      frame_known_q <= 1'b0;
      count_q <= '0;
      offset_q <= '0;
    end else begin
      frame_seen_q <= tm_frame;
      frame_known_q <= frame_known_q || tm_frame;
      count_q <= count_next;
      offset_q <= count_next - release_slot;
    end
  end

  assign frame_seen = frame_seen_q;

  // slice_load follows a grid phase of 1 four cycles later
  assign grid_phase = count_next[1:0] - release_slot[1:0];

  // overflow levels
  sync_bits #(
    .WIDTH (4)
  ) u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (buffer_overflow),
    .q     (lane_overflow)
  );

  // read side of each lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [3:0] write_sync;
    logic [3:0] read_binary_q;
    logic [2:0] read_gray_q;
    logic       aligned_q;
    logic       misalign_q;
    logic       head_marker_q;

    logic [3:0] write_binary_sync;
    logic [3:0] fill;
    logic       available;
    logic       overrun;
    logic       holding;
    logic       check_fail;
    logic       read_ok;
    logic       discard;
    logic [3:0] read_binary_next;
    logic [3:0] read_gray;
    logic [2:0] read_gray_next;
    logic [2:0] head_address;

    sync_bits #(
      .WIDTH (4)
    ) u_write_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_pointer[4*lane +: 4]),
      .q     (write_sync)
    );

    always_comb begin
      write_binary_sync = {write_sync[3], ^write_sync[3:2], ^write_sync[3:1], ^write_sync};
      fill = write_binary_sync - read_binary_q;
      overrun = fill > 4'd8;
      read_gray = {read_binary_q[3], read_gray_q};
      available = write_sync != read_gray;
      holding = available && head_marker_q && hold_open;
      check_fail = !available || (head_marker_q != release_now);
      read_ok = aligned_q ? (read_slot && !check_fail) : (holding && release_now);
      discard = !aligned_q && available && !holding;
      read_binary_next = read_binary_q + {3'd0, read_ok || discard};
      read_gray_next = read_binary_next[3:1] ^ read_binary_next[2:0];
      if (overrun) begin
        read_binary_next = write_binary_sync;
        read_gray_next = write_sync[2:0];
      end
      head_address = lane_rst_n[lane] ? read_binary_next[2:0] : 3'd0;
    end

    // A failed check leaves the head in place, so that a marker that came early can
    // still be held for the release slot. More than eight entries between the pointers
    // means the writer has lapped the reader, and the reader then skips to the write
    // pointer, because the pointers no longer tell a full buffer from an empty one.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_binary_q <= '0;
        read_gray_q <= '0;
        aligned_q <= 1'b0;
        misalign_q <= 1'b0;
      end else if (!lane_rst_n[lane]) begin
        read_binary_q <= '0;
        read_gray_q <= '0;
        aligned_q <= 1'b0;
        misalign_q <= 1'b0;
      end else begin
        read_binary_q <= read_binary_next;
        read_gray_q <= read_gray_next;
        aligned_q <= !overrun && (read_ok || (aligned_q && !read_slot));
        misalign_q <= aligned_q && (overrun || (read_slot && check_fail));
      end
    end

    // The entry at the head of the next cycle is copied one edge ahead of its use. An entry
    // that is available at edge E was written before the first write pointer stage sampled it
    // at E - 2, and at RELEASE up to 20 it is rewritten at E or later, so the copy at E - 1 is
    // one core cycle clear of both writes.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_marker_q <= 1'b0;
      end else begin
        head_marker_q <= read_marker[lane];
      end
    end

    // lanes 1 and 3 carry the low octets, whose two least significant bits are dropped
    if (lane % 2 == 0) begin : g_high
      logic [7:0] head_q;
      logic [7:0] octet_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          head_q <= '0;
          octet_q <= '0;
        end else begin
          head_q <= read_high_octet[8*(lane/2) +: 8];
          if (read_ok) begin
            octet_q <= head_q;
          end
        end
      end

      assign high_octet[lane / 2] = octet_q;
    end else begin : g_low
      logic [5:0] head_q;
      logic [5:0] octet_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          head_q <= '0;
          octet_q <= '0;
        end else begin
          head_q <= read_low_octet[6*(lane/2) +: 6];
          if (read_ok) begin
            octet_q <= head_q;
          end
        end
      end

      assign low_octet[lane / 2] = octet_q;
    end

    // the Gray and binary pointers share their top bit
    assign read_pointer[4*lane +: 4] = read_gray;
    assign read_address[3*lane +: 3] = head_address;
    assign aligned[lane] = aligned_q;
    assign lane_misalign[lane] = misalign_q;
  end

  assign lane_aligned = aligned;

  // sample assembly, even sample from lanes 0 and 1, odd sample from lanes 2 and 3
  always_comb begin
    sample_next = '0;
    if (read_slot) begin
      if (aligned[2] && aligned[3]) begin
        sample_next = {high_octet[1], low_octet[1]};
      end
    end else begin
      if (aligned[0] && aligned[1]) begin
        sample_next = {high_octet[0], low_octet[0]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= '0;
      sample_start_q <= 1'b0;
      sample_first_q <= 1'b0;
    end else begin
      sample_q <= sample_next;
      sample_start_q <= offset_q[1:0] == 2'd1;
      sample_first_q <= offset_q == 6'd1 && &aligned;
    end
  end

  assign sample_data = sample_q;
  assign sample_start = sample_start_q;
  assign sample_first = sample_first_q;

endmodule
