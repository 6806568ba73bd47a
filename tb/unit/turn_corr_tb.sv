`timescale 1ns/1ps

module turn_corr_tb;

  localparam int EDGES  = 24000;
  localparam int SLICES = EDGES / 4;
  localparam int BOUNDS = 256;
  localparam int EPOCHS = 3;
  localparam int GRID   = 2;

  logic        clk;
  logic        rst_n;
  logic        dac_rst_n;
  logic        scan_en = 1'b0;
  logic [15:0] drive0_in;
  logic [15:0] drive1_in;
  logic [15:0] dac0_out;
  logic [15:0] dac1_out;
  logic [1:0]  clipped;
  logic [15:0] y0;
  logic [15:0] y1;
  logic        y_valid;
  logic        y_turn_start;
  logic        rev_accept;
  logic [6:0]  lead_used;
  logic [1:0]  turn_offset;
  logic        slice_load;
  logic        turn_start;
  logic        corr_en;
  logic [6:0]  advance;
  logic        delay_req;
  logic        delay_we;
  logic [8:0]  delay_addr;
  logic [15:0] delay_wdata;
  logic        delay_ack;
  logic [15:0] delay_rdata;
  logic [8:0]  turn_length;
  logic        turn_valid;
  logic        turn_overrun;

  assign dac_rst_n = rst_n;

  turn_corr dut (.*);

  initial clk = 1'b0;
  always #3.759 clk = ~clk;

  int passed;
  int failed;
  int edge_count;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL edge %0d: %s", edge_count, what);
    end
  endfunction

  // repeatable across simulators
  int unsigned seed = 32'h1f2e3d4c;

  function automatic int unsigned random_word();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic int random_sample();
    int pick;
    pick = random_range(0, 15);
    if (pick == 0) return 32767;
    if (pick == 1) return -32768;
    return random_range(-32768, 32767);
  endfunction

  // stimulus, all indexed by the edge that samples it
  int drive_at[2][EDGES];
  bit corr_en_at[EDGES];
  bit reset_at[EDGES];
  int rev_at[EDGES];
  int slice_at[EDGES];
  int advance_at[EDGES];
  int epoch_at[EDGES];
  bit turn_at[EDGES];
  int y_slice[2][SLICES];
  bit start_slice[SLICES];

  // boundaries
  int bound_count;
  int bound_k[BOUNDS];
  int bound_p[BOUNDS];
  int bound_lead[BOUNDS];
  int bound_advance[BOUNDS];
  int bound_b[BOUNDS];
  int bound_m[BOUNDS];
  int bound_r[BOUNDS];
  int epoch_first[EPOCHS];
  int epoch_last[EPOCHS];
  int epoch_start[EPOCHS];
  int epoch_quiet[EPOCHS];
  int epoch_delay[EPOCHS];

  function automatic int slice_edge(input int k);
    return GRID + 4 * k;
  endfunction

  function automatic int choose_advance();
    int table_values[14] = '{0, 1, 2, 3, 13, 29, 30, 31, 45, 48, 52, 57, 100, 127};
    return table_values[random_range(0, 13)];
  endfunction

  task automatic add_bound(input int k, input int lead, input int adv);
    int b;
    int used;
    b = bound_count;
    bound_count++;
    bound_k[b]       = k;
    bound_p[b]       = random_range(0, 3);
    bound_lead[b]    = lead;
    bound_advance[b] = adv;
    bound_b[b]       = slice_edge(k) + bound_p[b];
    bound_m[b]       = bound_b[b] - lead;
    used             = (adv < lead - 12) ? adv : lead - 12;
    bound_r[b]       = bound_b[b] - used;
    start_slice[k]   = 1'b1;
  endtask

  // turn lengths in slices: random, growing by one, a missing marker, the 256 limit
  task automatic build_epoch(input int epoch, input int start, input int delay, input bit worst);
    int k;
    int length;
    int lead;
    int count;
    epoch_start[epoch] = start;
    epoch_delay[epoch] = delay;
    epoch_first[epoch] = bound_count;
    k = (start + 160 - GRID + 3) / 4;
    count = 0;
    while (slice_edge(k) < start + 3000 + 1000 * epoch) begin
      // a 20-slice turn read at the largest advance needs the next turn's word 0 earliest
      lead = (count % 5 == 0) ? 32 : (count % 5 == 1) ? 64 : random_range(32, 64);
      if (worst && (count % 3 == 1)) begin
        add_bound(k, 64, 127);
      end else begin
        add_bound(k, lead, choose_advance());
      end
      if (worst && (count % 3 == 0)) begin
        length = 20;
      end else begin
        case (count % 9)
          0, 1, 2: length = 25 + count % 9;
          3:       length = random_range(20, 40) + random_range(20, 40);
          default: length = random_range(20, 40);
        endcase
      end
      if (epoch == 0 && count == 12) length = 256;
      if (epoch == 0 && count == 14) length = 257;
      if (epoch == 1 && count == 20) length = 300;
      k += length;
      count++;
    end
    lead = random_range(32, 64);
    add_bound(k, lead, choose_advance());
    epoch_last[epoch] = bound_count - 1;
    epoch_quiet[epoch] = slice_edge(k) + 256 * 4 + 200;
  endtask

  int reset_edge[EPOCHS];

  initial begin
    int start;
    int stop;
    int next_toggle;
    bit enable;

    for (int e = 0; e < EDGES; e++) begin
      drive_at[0][e]  = random_sample();
      drive_at[1][e]  = random_sample();
      reset_at[e]     = 1'b0;
      rev_at[e]       = -1;
      slice_at[e]     = -1;
      advance_at[e]   = 0;
      epoch_at[e]     = -1;
      turn_at[e]      = 1'b0;
    end
    for (int k = 0; k < SLICES; k++) begin
      y_slice[0][k]  = random_sample();
      y_slice[1][k]  = random_sample();
      start_slice[k] = 1'b0;
    end

    // epochs separated by core resets, FIR latency 10 (as built), 15 (the limit) and 5
    bound_count = 0;
    start = 12;
    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
      reset_edge[epoch] = start - 8;
      build_epoch(epoch, start, (epoch == 0) ? 10 : (epoch == 1) ? 15 : 5, epoch == 1);
      stop = epoch_quiet[epoch] + 900;
      for (int e = reset_edge[epoch]; e < start; e++) reset_at[e] = 1'b1;
      for (int e = start; e < stop; e++) epoch_at[e] = epoch;
      for (int k = 0; slice_edge(k) + epoch_delay[epoch] < stop; k++) begin
        if (slice_edge(k) + epoch_delay[epoch] >= start) slice_at[slice_edge(k) + epoch_delay[epoch]] = k;
      end
      for (int b = epoch_first[epoch]; b <= epoch_last[epoch]; b++) begin
        rev_at[bound_m[b] + 1] = b;
        turn_at[slice_edge(bound_k[b])] = 1'b1;
        for (int e = bound_m[b] - 10; e < stop; e++) advance_at[e] = bound_advance[b];
      end
      start = stop + 10;
    end
    if (start >= EDGES) $fatal(1, "schedule longer than %0d edges", EDGES);

    enable = 1'b1;
    next_toggle = 700;
    for (int e = 0; e < EDGES; e++) begin
      if (e == next_toggle) begin
        enable = !enable;
        next_toggle = e + (enable ? random_range(400, 1500) : random_range(30, 120));
      end
      corr_en_at[e] = enable;
    end
  end

  // drive the inputs for the coming edge
  always @(posedge clk) edge_count <= edge_count + 1;

  initial begin
    edge_count   = 0;
    rst_n        = 1'b0;
    drive0_in    = '0;
    drive1_in    = '0;
    y0           = '0;
    y1           = '0;
    y_valid      = 1'b0;
    y_turn_start = 1'b0;
    rev_accept   = 1'b0;
    lead_used    = 7'd64;
    turn_offset  = '0;
    slice_load   = 1'b0;
    turn_start   = 1'b0;
    corr_en      = 1'b0;
    advance      = '0;
  end

  always @(negedge clk) begin
    int e;
    int k;
    int b;
    e = edge_count + 1;
    if (e < EDGES) begin
      rst_n     = !reset_at[e] && (e > 3);
      drive0_in = 16'(drive_at[0][e]);
      drive1_in = 16'(drive_at[1][e]);
      corr_en   = corr_en_at[e];
      advance   = 7'(advance_at[e]);
      k = slice_at[e];
      y_valid      = k >= 0;
      y_turn_start = (k >= 0) && start_slice[k];
      y0           = (k >= 0) ? 16'(y_slice[0][k]) : 16'h0;
      y1           = (k >= 0) ? 16'(y_slice[1][k]) : 16'h0;
      b = rev_at[e];
      rev_accept  = b >= 0;
      lead_used   = (b >= 0) ? 7'(bound_lead[b]) : 7'd64;
      turn_offset = (b >= 0) ? 2'(bound_p[b]) : 2'd0;
      slice_load  = (e >= GRID) && ((e - GRID) % 4 == 0);
      turn_start  = turn_at[e];
    end
  end

  // correction of the specification for the drive sample of edge t
  function automatic int word_value(input int channel, input int n, input int length, input int j);
    if (j > length) return 0;
    return y_slice[channel][bound_k[n] + j];
  endfunction

  function automatic int correction(input int channel, input int t);
    int epoch;
    int b;
    int n;
    int length;
    int tau;
    int j;
    int u;
    epoch = epoch_at[t];
    if (epoch < 0) return 0;
    b = -1;
    for (int i = epoch_first[epoch]; i <= epoch_last[epoch]; i++) begin
      if (bound_r[i] <= t) b = i;
    end
    if (b <= epoch_first[epoch]) return 0;
    n = b - 1;
    length = bound_k[b] - bound_k[n];
    if (length > 256) return 0;
    tau = t - bound_r[b];
    j = tau / 4;
    u = tau % 4;
    return ((4 - u) * word_value(channel, n, length, j) + u * word_value(channel, n, length, j + 1)) >>> 2;
  endfunction

  function automatic int saturate(input int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  // outputs
  int checked_edges;
  int corrected_edges;
  int clip_edges[2][2];
  int unclipped_edges;

  function automatic bit enable_stable(input int t);
    for (int i = t - 4; i <= t; i++) begin
      if (i >= 0 && corr_en_at[i] != corr_en_at[t]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit in_epoch(input int t);
    return t >= 0 && t < EDGES && epoch_at[t] >= 0 && epoch_at[t] == epoch_at[edge_count];
  endfunction

  always @(negedge clk) begin
    int t;
    int expected;
    int difference;
    int seen;
    bit clip;
    t = edge_count - 2;
    if (edge_count <= 3 || (edge_count < EDGES && reset_at[edge_count])) begin
      check(dac0_out == 16'h0 && dac1_out == 16'h0, "dac not zero in reset");
      check(clipped == 2'b00, "clip event in reset");
    end else begin
      if (in_epoch(t) && enable_stable(t)) begin
        for (int c = 0; c < 2; c++) begin
          expected = corr_en_at[t] ? saturate(drive_at[c][t] - correction(c, t)) : drive_at[c][t];
          if (c == 0 && corr_en_at[t] && correction(c, t) != 0) corrected_edges++;
          seen = (c == 0) ? int'($signed(dac0_out)) : int'($signed(dac1_out));
          check(seen == expected, $sformatf("dac%0d of drive at %0d is %0d, expected %0d", c, t, seen, expected));
        end
        checked_edges++;
      end

      // The flag is set at edge t + 2 and its event flop stands one cycle
      // before it, so the event of the drive at t is registered at t + 1.
      t = edge_count - 1;
      if (in_epoch(t) && enable_stable(t)) begin
        for (int c = 0; c < 2; c++) begin
          difference = drive_at[c][t] - correction(c, t);
          clip = corr_en_at[t] && saturate(difference) != difference;
          check(clipped[c] == clip, $sformatf("clipped[%0d] is %0d for drive %0d at %0d less %0d (correction %s)",
                                              c, clipped[c], drive_at[c][t], t, correction(c, t),
                                              corr_en_at[t] ? "on" : "off"));
          if (clip) clip_edges[c][difference > 0]++;
          if (!corr_en_at[t] && saturate(difference) != difference) unclipped_edges++;
        end
      end
    end
  end

  // length and validity of the last turn, checked a few edges after each boundary
  always @(negedge clk) begin
    int epoch;
    int latest;
    bit valid;
    epoch = (edge_count < EDGES) ? epoch_at[edge_count] : -1;
    if (epoch >= 0) begin
      for (int b = epoch_first[epoch]; b <= epoch_last[epoch]; b++) begin
        if (edge_count == bound_b[b] + 8) begin
          latest = 0;
          valid = 1'b0;
          for (int n = epoch_first[epoch]; n < b; n++) begin
            valid = bound_k[n + 1] - bound_k[n] <= 256;
            if (valid) latest = bound_k[n + 1] - bound_k[n];
          end
          check(turn_valid == valid, $sformatf("turn_valid %0d after boundary %0d", turn_valid, b));
          check(int'(turn_length) == latest, $sformatf("turn_length %0d, expected %0d", turn_length, latest));
        end
      end
    end
  end

  // delay memory contents as the datapath writes them
  int memory[2][256];
  int memory_old[2][256];
  int memory_edge[256];
  bit memory_known[256];

  always @(negedge clk) begin
    int k;
    int epoch;
    int n;
    int j;
    k = (edge_count < EDGES) ? slice_at[edge_count] : -1;
    epoch = (edge_count < EDGES) ? epoch_at[edge_count] : -1;
    if (k >= 0 && epoch >= 0) begin
      n = -1;
      for (int b = epoch_first[epoch]; b <= epoch_last[epoch]; b++) begin
        if (bound_k[b] <= k) n = b;
      end
      if (n >= 0) begin
        j = k - bound_k[n];
        if (j < 256) begin
          for (int c = 0; c < 2; c++) begin
            memory_old[c][j] = memory[c][j];
            memory[c][j] = y_slice[c][k];
          end
          memory_edge[j] = edge_count;
          memory_known[j] = 1'b1;
        end
      end
    end
  end

  task automatic table_access(input bit write, input int address, input int data, output int rdata, output int waited);
    @(negedge clk);
    delay_req   = 1'b1;
    delay_we    = write;
    delay_addr  = 9'(address);
    delay_wdata = 16'(data);
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!delay_ack && waited < 50);
    rdata = int'($signed(delay_rdata));
    @(negedge clk);
    delay_req = 1'b0;
    @(negedge clk);
  endtask

  task automatic wait_edge(input int target);
    while (edge_count < target) @(negedge clk);
  endtask

  initial begin
    int rdata;
    int waited;
    int address;
    int word;
    int channel;
    int data;
    int requested;
    int saved_value[16];
    int saved_address[16];

    passed = 0;
    failed = 0;
    checked_edges = 0;
    corrected_edges = 0;
    clip_edges = '{'{0, 0}, '{0, 0}};
    unclipped_edges = 0;
    delay_req   = 1'b0;
    delay_we    = 1'b0;
    delay_addr  = '0;
    delay_wdata = '0;
    for (int j = 0; j < 256; j++) memory_known[j] = 1'b0;

    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
      wait_edge(epoch_start[epoch] + 2);

      // after a reset the tables keep what software wrote
      if (epoch > 0) begin
        for (int i = 0; i < 16; i++) begin
          table_access(1'b0, saved_address[i], 0, rdata, waited);
          check(rdata == saved_value[i], $sformatf("delay word %0d after reset is %0d, expected %0d", saved_address[i], rdata, saved_value[i]));
        end
      end

      // reads in traffic return the word before or after a datapath write
      while (edge_count < bound_b[epoch_last[epoch]]) begin
        wait_edge(edge_count + random_range(20, 90));
        address = random_range(0, 511);
        word = address % 256;
        channel = address / 256;
        requested = edge_count;
        table_access(1'b0, address, 0, rdata, waited);
        check(waited <= 8, $sformatf("delay read waited %0d cycles", waited));
        if (memory_known[word] && memory_edge[word] < requested - 8) begin
          check(rdata == memory[channel][word], $sformatf("delay read %0d is %0d, expected %0d", address, rdata, memory[channel][word]));
        end else if (memory_known[word]) begin
          check(rdata == memory[channel][word] || rdata == memory_old[channel][word], $sformatf("delay read %0d in a write", address));
        end
      end

      // writing has stopped once 256 slices passed without a boundary
      wait_edge(epoch_quiet[epoch]);
      for (int i = 0; i < 16; i++) begin
        address = random_range(0, 511);
        for (int x = 0; x < i; x++) begin
          if (saved_address[x] == address) address = (address + 37) % 512;
        end
        data = random_sample();
        table_access(1'b1, address, data, rdata, waited);
        check(waited <= 8, "delay write waited too long");
        saved_address[i] = address;
        saved_value[i] = data;
        memory_known[address % 256] = 1'b0;
      end
      for (int i = 0; i < 16; i++) begin
        table_access(1'b0, saved_address[i], 0, rdata, waited);
        check(rdata == saved_value[i], $sformatf("delay word %0d is %0d, expected %0d", saved_address[i], rdata, saved_value[i]));
      end
    end

    wait_edge(EDGES - 4);
    check(checked_edges > EDGES / 2, $sformatf("only %0d edges compared", checked_edges));
    check(corrected_edges > checked_edges / 3, $sformatf("only %0d edges corrected", corrected_edges));
    for (int c = 0; c < 2; c++) begin
      check(clip_edges[c][0] > 20 && clip_edges[c][1] > 20,
            $sformatf("channel %0d clipped %0d times low and %0d high", c, clip_edges[c][0], clip_edges[c][1]));
    end
    check(unclipped_edges > 20, $sformatf("only %0d edges would clip with the correction off", unclipped_edges));
    $display("turn_corr_tb: %0d edges compared, %0d with a correction, %0d boundaries", checked_edges, corrected_edges, bound_count);
    $display("turn_corr_tb: clipped low and high %0d %0d on channel 0, %0d %0d on channel 1, %0d not clipped with the correction off",
             clip_edges[0][0], clip_edges[0][1], clip_edges[1][0], clip_edges[1][1], unclipped_edges);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
