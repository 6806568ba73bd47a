`timescale 1ns / 1ps

module tap_interp_tb;

  parameter int TAPS = 24;
  parameter int SEED = 1;

  localparam int GROUPS = TAPS / 4;
  localparam int Y_DELAY = $clog2(GROUPS) + 7;
  localparam int SLICE_PHASE = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  logic        tm_rev = 1'b0;
  logic [11:0] tm_ramp = '0;
  logic        slice_load = 1'b0;
  logic [1:0]  grid_phase = '0;
  logic        frame_seen = 1'b0;
  logic [15:0] slice_data = '0;
  logic [6:0]  lead = 7'd64;
  logic        swap_hold = 1'b0;
  logic        tap_req = 1'b0;
  logic        tap_we = 1'b0;
  logic [12:0] tap_addr = '0;
  logic [11:0] tap_wdata = '0;

  logic                          tap_ack;
  logic [11:0]                   tap_rdata;
  logic                          rev_accept;
  logic [6:0]                    lead_used;
  logic [1:0]                    turn_offset;
  logic                          swap_done;
  logic [3:0]                    swap_tap;
  logic [1:0]                    swap_offset;
  logic                          turn_start;
  logic                          shadow_write;
  logic [GROUPS-1:0][11:0]       shadow_data;
  logic [GROUPS:0][15:0]         chain;
  logic [GROUPS:0][1:0][11:0]    shadow_chain;
  logic [GROUPS-1:0][29:0]       partial0;
  logic [GROUPS-1:0][29:0]       partial1;
  logic [15:0]                   y0;
  logic [15:0]                   y1;
  logic                          y_valid;
  logic                          y_turn_start;
  logic [GROUPS-1:0][7:0][11:0]  shadow_view;
  logic [GROUPS-1:0][7:0][11:0]  active_view;

  // back end
  tap_interp #(
    .TAPS (TAPS)
  ) u_interp (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .tm_rev       (tm_rev),
    .tm_ramp      (tm_ramp),
    .slice_load   (slice_load),
    .grid_phase   (grid_phase),
    .frame_seen   (frame_seen),
    .lead         (lead),
    .swap_hold    (swap_hold),
    .tap_req      (tap_req),
    .tap_we       (tap_we),
    .tap_addr     (tap_addr),
    .tap_wdata    (tap_wdata),
    .tap_ack      (tap_ack),
    .tap_rdata    (tap_rdata),
    .rev_accept   (rev_accept),
    .lead_used    (lead_used),
    .turn_offset  (turn_offset),
    .swap_done    (swap_done),
    .swap_tap     (swap_tap),
    .swap_offset  (swap_offset),
    .turn_start   (turn_start),
    .shadow_write (shadow_write),
    .shadow_data  (shadow_data)
  );

  assign chain[0] = slice_data;
  assign shadow_chain[0] = '0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    fir_group u_group (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .slice_load    (slice_load),
      .slice_in      (chain[g]),
      .slice_out     (chain[g+1]),
      .shadow_write  (shadow_write),
      .shadow_data   (shadow_data[g]),
      .shadow_before (shadow_chain[g]),
      .shadow_last   (shadow_chain[g+1]),
      .swap          (swap_tap),
      .swap_offset   (swap_offset),
      .partial0      (partial0[g]),
      .partial1      (partial1[g])
    );

    assign shadow_view[g] = u_group.shadow_q[7:0];

    for (genvar t = 0; t < 4; t++) begin : g_tap
      assign active_view[g][t] = u_group.g_active[t].active_q[0];
      assign active_view[g][4+t] = u_group.g_active[t].active_q[1];
    end
  end

  fir_sum #(
    .TAPS (TAPS)
  ) u_sum (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .slice_load   (slice_load),
    .turn_start   (turn_start),
    .partial0     (partial0),
    .partial1     (partial1),
    .y0           (y0),
    .y1           (y1),
    .y_valid      (y_valid),
    .y_turn_start (y_turn_start)
  );

  // results
  int edge_number = 0;
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at edge %0d: %s", edge_number, what);
    end
  endfunction

  // reference model
  int table_model [2][128][TAPS];
  int active_model [2][TAPS];
  int slices [$];

  typedef struct {
    int edge_number;
    int y0;
    int y1;
    bit turn;
    bit skip;
  } result_t;

  result_t results [$];

  typedef struct {
    bit live;
    int marker;
    int lead_used;
    int predicted;
    int boundary;
    bit hold;
    bit moved;
    int move_distance;
    bit started;
    int start_edge;
    int previous_slice;
    int offset;
    int blend [2][TAPS];
    int old_taps [2][TAPS];
    int taps [2][TAPS];
  } turn_t;

  turn_t turn;
  int last_slice_edge = 0;
  int marker_edge = -100;
  bit marker_accepted = 1'b0;
  int boundary = -1;
  int shadow_writes = 0;
  int last_shadow_write = 0;
  int markers_accepted = 0;
  int markers_ignored = 0;
  int swaps = 0;
  int held = 0;
  int moved_swaps = 0;
  int long_slices = 0;
  int offsets_seen [4];
  logic [GROUPS-1:0][7:0][11:0] active_history [int];

  // slice grid, moved by grid_step at edge move_edge as a RELEASE write moves it
  int grid_shift = 0;
  int move_edge = -1;
  int move_step = 0;
  bit move_planned = 1'b0;
  logic [3:0][1:0] phase_line = '0;

  function automatic int limit_lead(input int value);
    if (value < 32) begin
      return 32;
    end
    if (value > 64) begin
      return 64;
    end
    return value;
  endfunction

  function automatic int to_signed12(input int value);
    return int'($signed(12'(value)));
  endfunction

  function automatic int saturate16(input longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  function automatic void blend_taps(input int point, input int fraction, output int blend [2][TAPS]);
    int next_point;
    next_point = (point == 127) ? 127 : point + 1;
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < TAPS; i++) begin
        blend[c][i] = (table_model[c][point][i] * (32 - fraction) + table_model[c][next_point][i] * fraction) >>> 5;
      end
    end
  endfunction

  function automatic void retime_taps(input int blend [2][TAPS], input int offset, output int taps [2][TAPS]);
    int earlier;
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < TAPS; i++) begin
        earlier = (i == 0) ? 0 : blend[c][i-1];
        taps[c][i] = (offset * blend[c][i] + (4 - offset) * earlier) >>> 2;
      end
    end
  endfunction

  function automatic void expected_y(output int y [2]);
    longint sum;
    int k;
    k = slices.size() - 1;
    for (int c = 0; c < 2; c++) begin
      sum = 0;
      for (int i = 0; i < TAPS; i++) begin
        if (k - i >= 0) begin
          sum += longint'(active_model[c][i]) * longint'(slices[k-i]);
        end
      end
      y[c] = saturate16(sum >>> 11);
    end
  endfunction

  // Tap j is read in cycle j of a slice, which ends at edge e + j + 1 for the slice loaded at e.
  // The taps seen there must be the old set in the slice before the turn start and the new set
  // in the slice of the turn start.
  function automatic void check_swap();
    logic [GROUPS-1:0][7:0][11:0] seen;
    string name;
    name = $sformatf("turn of the marker at %0d, boundary at %0d, swap at %0d, offset %0d%s", turn.marker,
                     turn.boundary, turn.start_edge, turn.offset, turn.moved ? $sformatf(", grid moved at M + %0d", turn.move_distance) : "");
    for (int j = 0; j < 4; j++) begin
      if (turn.previous_slice + j + 1 <= turn.start_edge && active_history.exists(turn.previous_slice + j + 1)) begin
        seen = active_history[turn.previous_slice + j + 1];
        for (int g = 0; g < GROUPS; g++) begin
          for (int c = 0; c < 2; c++) begin
            check(to_signed12(int'(seen[g][4*c+j])) == turn.old_taps[c][4*g+j],
                  $sformatf("%s: tap %0d of channel %0d in the slice before is %0d, expected the old %0d", name,
                            4 * g + j, c, to_signed12(int'(seen[g][4*c+j])), turn.old_taps[c][4*g+j]));
          end
        end
      end
      seen = active_history[turn.start_edge + j + 1];
      for (int g = 0; g < GROUPS; g++) begin
        for (int c = 0; c < 2; c++) begin
          check(to_signed12(int'(seen[g][4*c+j])) == active_model[c][4*g+j],
                $sformatf("%s: active tap %0d of channel %0d is %0d, expected %0d", name, 4 * g + j, c,
                          to_signed12(int'(seen[g][4*c+j])), active_model[c][4*g+j]));
        end
      end
    end
  endfunction

  // monitor
  always @(posedge clk) begin
    int y [2];
    result_t result;
    int point;
    int fraction;
    int offset;
    bit short_slice;
    edge_number++;
    active_history[edge_number] = active_view;
    active_history.delete(edge_number - 40);
    if (rst_n) begin

      // marker of the edge before
      if (edge_number == marker_edge + 1) begin
        check(rev_accept == marker_accepted, $sformatf("rev_accept %0d for the marker at %0d", rev_accept, marker_edge));
        if (marker_accepted) begin
          check(lead_used == 7'(turn.lead_used), $sformatf("lead_used %0d, expected %0d", lead_used, turn.lead_used));
          if (!turn.moved) begin
            check(turn_offset == 2'(turn.predicted), $sformatf("turn_offset %0d, expected %0d", turn_offset, turn.predicted));
          end
        end
      end else begin
        check(!rev_accept, "rev_accept without a marker");
      end

      // slice grid, with the results of the two slices around a short one left unchecked
      short_slice = slice_load && edge_number - last_slice_edge < 4;
      if (short_slice && results.size() > 0) begin
        results[results.size()-1].skip = 1'b1;
      end

      // shadow set
      if (shadow_write) begin
        shadow_writes++;
        last_shadow_write = edge_number;
      end
      // checked before the swap shifts the shadow taps, which a grid move can bring before M + 29
      if (turn.live && !turn.started && (edge_number == turn.marker + 29 || (turn_start && edge_number < turn.marker + 29))) begin
        check(shadow_writes == 8, $sformatf("%0d shadow writes", shadow_writes));
        check(last_shadow_write <= turn.marker + 28, $sformatf("last shadow write at M + %0d", last_shadow_write - turn.marker));
        for (int i = 0; i < TAPS; i++) begin
          for (int c = 0; c < 2; c++) begin
            check(to_signed12(int'(shadow_view[i/4][4*c+3-i%4])) == turn.blend[c][i],
                  $sformatf("shadow tap %0d of channel %0d is %0d, expected the blended %0d", i, c,
                            to_signed12(int'(shadow_view[i/4][4*c+3-i%4])), turn.blend[c][i]));
          end
        end
      end

      // turn start, at the last FIR input edge at or before the boundary on the grid in force
      if (turn_start) begin
        if (!turn.live || turn.started || edge_number > turn.boundary || !slice_load) begin
          check(1'b0, "turn_start off a FIR input edge of a pending turn");
        end else begin
          turn.started = 1'b1;
          turn.start_edge = edge_number;
          turn.previous_slice = last_slice_edge;
          offset = (turn.boundary - edge_number) % 4;
          turn.offset = offset;
          offsets_seen[offset]++;
          if (turn.boundary - edge_number >= 4) begin
            long_slices++;
          end
          check(turn_offset == 2'(offset), $sformatf("turn_offset %0d at the turn start, expected %0d", turn_offset, offset));
          check(swap_done == !turn.hold, $sformatf("swap_done %0d with hold %0d", swap_done, turn.hold));
          turn.old_taps = active_model;
          if (!turn.hold) begin
            retime_taps(turn.blend, offset, turn.taps);
            active_model = turn.taps;
            swaps++;
            if (turn.moved) begin
              moved_swaps++;
            end
          end else begin
            held++;
          end
        end
      end else begin
        check(!swap_done, "swap_done without turn_start");
      end
      if (slice_load) begin
        last_slice_edge = edge_number;
      end
      if (turn.live && edge_number == turn.boundary) begin
        check(turn.started && turn.start_edge == last_slice_edge,
              $sformatf("turn start at %0d for the boundary at %0d, last FIR input edge %0d", turn.start_edge,
                        turn.boundary, last_slice_edge));
      end
      if (turn.live && turn.started && edge_number == turn.boundary + 5) begin
        check_swap();
      end

      // filter results
      if (slice_load) begin
        slices.push_back(int'($signed(slice_data)));
        expected_y(y);
        result.edge_number = edge_number;
        result.y0 = y[0];
        result.y1 = y[1];
        result.turn = turn_start;
        result.skip = short_slice;
        results.push_back(result);
      end
      if (y_valid) begin
        if (results.size() == 0) begin
          check(1'b0, "y_valid without a slice");
        end else begin
          result = results.pop_front();
          check(edge_number - result.edge_number == Y_DELAY, $sformatf("y of the slice at %0d came at %0d", result.edge_number, edge_number));
          if (!result.skip) begin
            check(int'($signed(y0)) == result.y0, $sformatf("y0 %0d, expected %0d", $signed(y0), result.y0));
            check(int'($signed(y1)) == result.y1, $sformatf("y1 %0d, expected %0d", $signed(y1), result.y1));
          end
          check(y_turn_start == result.turn, $sformatf("y_turn_start %0d, expected %0d", y_turn_start, result.turn));
        end
      end else begin
        check(!y_turn_start, "y_turn_start without y_valid");
      end

      // new marker, after the events of the turn before
      if (tm_rev) begin
        marker_edge = edge_number;
        marker_accepted = edge_number >= boundary;
        if (marker_accepted) begin
          markers_accepted++;
          point = int'(tm_ramp[11:5]);
          fraction = int'(tm_ramp[4:0]);
          turn.live = 1'b1;
          turn.started = 1'b0;
          turn.moved = move_planned;
          turn.move_distance = move_edge - 2 - edge_number;
          turn.marker = edge_number;
          turn.lead_used = limit_lead(int'(lead));
          turn.boundary = edge_number + turn.lead_used;
          turn.predicted = ((turn.boundary - SLICE_PHASE - grid_shift) % 4 + 4) % 4;
          turn.hold = swap_hold;
          blend_taps(point, fraction, turn.blend);
          boundary = turn.boundary;
          shadow_writes = 0;
        end else begin
          markers_ignored++;
        end
      end
    end
  end

  // slice source, with full-scale slices to reach saturation and noise between loads. slice_load
  // follows a grid phase of 1 four cycles later.
  always @(negedge clk) begin
    int kind;
    logic [1:0] phase;
    if (edge_number + 1 == move_edge) begin
      grid_shift = (grid_shift + move_step) % 4;
    end
    phase = 2'(edge_number + 2 - SLICE_PHASE - grid_shift);
    kind = $urandom_range(0, 9);
    slice_load <= rst_n && phase_line[3] == 2'd1;
    phase_line <= {phase_line[2:0], phase};
    grid_phase <= phase;
    if (kind == 0) begin
      slice_data <= ($urandom_range(0, 1) == 1) ? 16'h7fff : 16'h8000;
    end else if (kind < 6) begin
      slice_data <= 16'($signed($urandom_range(0, 8191)) - 4096);
    end else begin
      slice_data <= 16'($urandom);
    end
  end

  // tap table port
  task automatic table_access(input bit write, input int channel, input int point, input int tap, input int value, output int data);
    @(negedge clk);
    tap_req = 1'b1;
    tap_we = write;
    tap_addr = {1'(channel), 7'(point), 5'(tap)};
    tap_wdata = 12'(value);
    do begin
      @(posedge clk);
    end while (!tap_ack);
    data = int'(tap_rdata);
    @(negedge clk);
    tap_req = 1'b0;
    tap_we = 1'b0;
    tap_addr = 13'($urandom);
    tap_wdata = 12'($urandom);
    if (write && tap < TAPS) begin
      table_model[channel][point][tap] = to_signed12(value);
    end
    @(negedge clk);
  endtask

  task automatic table_write(input int channel, input int point, input int tap, input int value);
    int data;
    table_access(1'b1, channel, point, tap, value, data);
  endtask

  task automatic table_check(input int channel, input int point, input int tap);
    int data;
    table_access(1'b0, channel, point, tap, 0, data);
    if (tap < TAPS) begin
      check(to_signed12(data) == table_model[channel][point][tap],
            $sformatf("table read of channel %0d point %0d tap %0d gave %0d", channel, point, tap, to_signed12(data)));
    end else begin
      check(data == 0, $sformatf("table read of tap %0d gave %0d", tap, data));
    end
  endtask

  // markers
  task automatic wait_phase(input int phase, input int earliest);
    do begin
      @(negedge clk);
    end while (edge_number + 1 < earliest || (edge_number + 1 - SLICE_PHASE - grid_shift + 8) % 4 != phase);
  endtask

  task automatic marker(input int phase, input int lead_value, input bit hold, input int point, input int fraction);
    @(negedge clk);
    lead = 7'(lead_value);
    wait_phase(phase, boundary + 4 * $urandom_range(1, 4));
    tm_rev = 1'b1;
    tm_ramp = {7'(point), 5'(fraction)};
    swap_hold = hold;
    @(negedge clk);
    tm_rev = 1'b0;
    tm_ramp = 12'($urandom);
    swap_hold = 1'b0;
  endtask

  // a marker whose turn sees the slice grid moved by step cycles, as by a RELEASE write that
  // takes effect at edge M + distance, so that the grid phase changes from edge M + distance + 1
  task automatic moved_marker(input int phase, input int lead_value, input int point, input int fraction,
                              input int distance, input int step);
    @(negedge clk);
    lead = 7'(lead_value);
    wait_phase(phase, boundary + 4 * $urandom_range(1, 4));
    move_edge = edge_number + 1 + distance + 1;
    move_step = step;
    move_planned = 1'b1;
    tm_rev = 1'b1;
    tm_ramp = {7'(point), 5'(fraction)};
    @(negedge clk);
    tm_rev = 1'b0;
    tm_ramp = 12'($urandom);
    move_planned = 1'b0;
  endtask

  // called at a negedge, so that a pulse can follow a marker in the next cycle
  task automatic pulse_at(input int target, input int point, input int fraction);
    while (edge_number + 1 < target) begin
      @(negedge clk);
    end
    tm_rev = 1'b1;
    tm_ramp = {7'(point), 5'(fraction)};
    @(negedge clk);
    tm_rev = 1'b0;
    tm_ramp = 12'($urandom);
  endtask

  task automatic settle();
    repeat (100) @(negedge clk);
  endtask

  int points [6] = '{0, 1, 10, 11, 126, 127};
  int bases [4] = '{0, 10, 126, 127};
  int leads [5] = '{32, 33, 34, 35, 64};
  int move_leads [2] = '{64, 32};

  initial begin
    void'($urandom(SEED));
    #1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // the first strobe sets the slice grid, and markers count from then on
    @(negedge clk);
    frame_seen = 1'b1;
    @(negedge clk);
    frame_seen = 1'b0;
    repeat (8) @(negedge clk);

    // table contents
    foreach (points[n]) begin
      for (int c = 0; c < 2; c++) begin
        for (int i = 0; i < TAPS; i++) begin
          table_write(c, points[n], i, (i % 7 == 3) ? 'h800 : int'($urandom_range(0, 4095)));
        end
      end
    end
    for (int n = 0; n < 12; n++) begin
      table_check($urandom_range(0, 1), points[$urandom_range(0, 5)], $urandom_range(0, TAPS - 1));
    end
    if (TAPS < 32) begin
      table_write(0, 10, 31, 'h5a5);
      table_write(1, 127, TAPS, 'h123);
      table_check(0, 10, 31);
      table_check(1, 127, TAPS);
      table_check(0, 10, TAPS - 1);
      table_check(1, 127, TAPS - 1);
    end

    // leads and slice phases
    foreach (leads[n]) begin
      for (int phase = 0; phase < 4; phase++) begin
        marker(phase, leads[n], 1'b0, 10, $urandom_range(0, 31));
      end
    end

    // ramp point ends and lead limits
    marker(1, 64, 1'b0, 127, 17);
    marker(2, 40, 1'b0, 126, 31);
    marker(3, 5, 1'b0, 0, 0);
    marker(0, 100, 1'b0, 127, 31);
    marker(1, 31, 1'b0, 10, 1);
    marker(2, 65, 1'b0, 10, 2);

    // hold sampled at the marker edge
    marker(2, 48, 1'b1, 10, 9);
    marker(3, 48, 1'b0, 126, 5);
    @(negedge clk);
    swap_hold = 1'b1;
    repeat (70) @(negedge clk);
    swap_hold = 1'b0;

    // ignored markers, a marker two cycles long and one just before the boundary
    marker(0, 40, 1'b0, 0, 20);
    pulse_at(marker_edge + 1, 127, 3);
    pulse_at(boundary - 1, 127, 3);
    pulse_at(boundary, 10, 30);
    settle();

    // table traffic against the marker reads
    fork
      marker(1, 36, 1'b0, 126, 11);
      begin
        int accepted;
        accepted = markers_accepted;
        do begin
          @(negedge clk);
        end while (markers_accepted == accepted);
        table_write(0, 50, 5, 'h3c3);
        table_check(1, 10, 2);
        table_write(1, 50, TAPS - 1, 'h0f0);
      end
    join
    table_check(0, 50, 5);
    table_check(1, 50, TAPS - 1);

    // random turns
    for (int n = 0; n < 24; n++) begin
      marker($urandom_range(0, 3), $urandom_range(32, 64), $urandom_range(0, 4) == 0,
             bases[$urandom_range(0, 3)], $urandom_range(0, 31));
    end
    settle();

    // the grid moved at every edge from the marker to the boundary, at the longest and the
    // shortest lead, by one to three cycles and from every phase
    foreach (move_leads[n]) begin
      for (int distance = 0; distance <= move_leads[n]; distance++) begin
        moved_marker(distance % 4, move_leads[n], bases[distance % 4], $urandom_range(0, 31), distance,
                     1 + distance % 3);
      end
    end
    settle();

    check(markers_accepted >= 50, $sformatf("%0d markers accepted", markers_accepted));
    check(markers_ignored == 2, $sformatf("%0d markers ignored", markers_ignored));
    check(held >= 1, $sformatf("%0d held markers", held));
    check(moved_swaps >= 90, $sformatf("%0d swaps after a grid move", moved_swaps));
    for (int offset = 0; offset < 4; offset++) begin
      check(offsets_seen[offset] >= 10, $sformatf("%0d turns at offset %0d", offsets_seen[offset], offset));
    end
    check(results.size() <= Y_DELAY / 4 + 1, "results left over");
    $display("%0d slices, %0d markers, %0d swaps, %0d held, %0d swaps after a grid move, %0d boundaries four or more cycles into a long slice",
             slices.size(), markers_accepted, swaps, held, moved_swaps, long_slices);
    $display("turns at offsets 0 to 3: %0d %0d %0d %0d", offsets_seen[0], offsets_seen[1], offsets_seen[2], offsets_seen[3]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tap_interp_tb failed");
    end
    $finish;
  end

endmodule
