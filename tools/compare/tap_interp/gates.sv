// The unit in functional mode against the same unit with every gate held open
// by scan_en. Both copies share every input and the words that their memories
// read, and their outputs are compared as their readers take them. Read by
// Yosys's own front end, which knows $global_clock.
module tap_interp_gates (
  input         clk,
  input         rst_n,
  input         tm_rev,
  input  [11:0] tm_ramp,
  input         slice_load,
  input         frame_seen,
  input  [6:0]  lead,
  input         swap_hold,
  input         request,
  input         request_we,
  input  [12:0] request_addr,
  input  [11:0] request_wdata
);

  // tap_interp_compare comes elaborated from read_slang, with its 24 taps
  wire [97:0] open;
  wire [97:0] gated;

  tap_interp_compare u_open (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b1),
    .tm_rev            (tm_rev),
    .tm_ramp           (tm_ramp),
    .slice_load        (slice_load),
    .frame_seen        (frame_seen),
    .lead              (lead),
    .swap_hold         (swap_hold),
    .request           (request),
    .request_we        (request_we),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .tap_ack           (open[0]),
    .tap_rdata_taken   (open[12:1]),
    .rev_accept        (open[13]),
    .lead_used         (open[20:14]),
    .turn_offset       (open[22:21]),
    .swap_done         (open[23]),
    .turn_start        (open[24]),
    .shadow_write      (open[25]),
    .shadow_data_taken (open[97:26])
  );

  tap_interp_compare u_gated (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .tm_rev            (tm_rev),
    .tm_ramp           (tm_ramp),
    .slice_load        (slice_load),
    .frame_seen        (frame_seen),
    .lead              (lead),
    .swap_hold         (swap_hold),
    .request           (request),
    .request_we        (request_we),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .tap_ack           (gated[0]),
    .tap_rdata_taken   (gated[12:1]),
    .rev_accept        (gated[13]),
    .lead_used         (gated[20:14]),
    .turn_offset       (gated[22:21]),
    .swap_done         (gated[23]),
    .turn_start        (gated[24]),
    .shadow_write      (gated[25]),
    .shadow_data_taken (gated[97:26])
  );

  // Every register outside the blend pipeline and the memories' output
  // registers, in the same order in both copies. The script connects them,
  // and their equality lets the induction start from one control state.
  (* keep *) wire [96:0] control_open;
  (* keep *) wire [96:0] control_gated;

  // blend pipeline, output registers and table data of each copy, joined by the script
  (* keep *) wire [941:0] pipeline_open;
  (* keep *) wire [941:0] pipeline_gated;

  // joined control registers, in the order the script gives
  wire       held;
  wire [2:0] held_memory;
  wire [3:0] step;
  wire       reading;
  wire       load_previous;
  wire       load_first;
  wire       use_neighbour;
  wire       writing;
  wire       table_wait;
  wire [1:0] table_read;
  wire       table_ack;
  wire [5:0] read;

  assign held = control_open[0];
  assign held_memory = control_open[6:4];
  assign step = control_open[73:70];
  assign reading = control_open[74];
  assign load_previous = control_open[77];
  assign load_first = control_open[82];
  assign use_neighbour = control_open[83];
  assign writing = control_open[84];
  assign table_wait = control_open[87];
  assign table_read = control_open[89:88];
  assign table_ack = control_open[90];
  assign read = control_open[96:91];

  // pipeline registers of both copies
  wire [287:0] previous_open = pipeline_open[287:0];
  wire [287:0] previous_gated = pipeline_gated[287:0];
  wire [71:0]  low_open = pipeline_open[359:288];
  wire [71:0]  low_gated = pipeline_gated[359:288];
  wire [77:0]  difference_open = pipeline_open[437:360];
  wire [77:0]  difference_gated = pipeline_gated[437:360];
  wire [71:0]  blend_open = pipeline_open[509:438];
  wire [71:0]  blend_gated = pipeline_gated[509:438];
  wire [71:0]  last_open = pipeline_open[581:510];
  wire [71:0]  last_gated = pipeline_gated[581:510];
  wire [59:0]  first_open = pipeline_open[641:582];
  wire [59:0]  first_gated = pipeline_gated[641:582];
  wire [287:0] memory_open = pipeline_open[929:642];
  wire [287:0] memory_gated = pipeline_gated[929:642];
  wire [11:0]  table_data_open = pipeline_open[941:930];
  wire [11:0]  table_data_gated = pipeline_gated[941:930];

  // The script moves the driver of each blend sum of the gated copy onto
  // scaled_gated_own and drives the sum from scaled_gated. The sum depends on
  // low_q, difference_q and fraction_q alone, so taking the open copy's sum
  // when these are equal changes nothing, and the solver need not prove two
  // multipliers equal.
  (* keep *) wire [107:0] scaled_open;
  (* keep *) wire [107:0] scaled_gated_own;
  (* keep *) wire [107:0] scaled_gated;

  wire [4:0] fraction_open = control_open[69:65];
  wire [4:0] fraction_gated = control_gated[69:65];

  genvar group;
  generate
    for (group = 0; group < 6; group = group + 1) begin : g_sum
      wire same = low_open[12 * group +: 12] == low_gated[12 * group +: 12] &&
                  difference_open[13 * group +: 13] == difference_gated[13 * group +: 13] &&
                  fraction_open == fraction_gated;

      assign scaled_gated[18 * group +: 18] = same ? scaled_open[18 * group +: 18]
                                                   : scaled_gated_own[18 * group +: 18];
    end
  endgenerate

  // output register of the memory that a table read takes
  wire [287:0] table_words_open;
  wire [287:0] table_words_gated;
  wire [47:0]  table_word_open = table_words_open[287:240];
  wire [47:0]  table_word_gated = table_words_gated[287:240];

  generate
    for (group = 0; group < 6; group = group + 1) begin : g_table
      wire [47:0] word_open = held_memory == group ? memory_open[48 * group +: 48] : 48'd0;
      wire [47:0] word_gated = held_memory == group ? memory_gated[48 * group +: 48] : 48'd0;

      if (group == 0) begin : g_first
        assign table_words_open[47:0] = word_open;
        assign table_words_gated[47:0] = word_gated;
      end else begin : g_next
        assign table_words_open[48 * group +: 48] = table_words_open[48 * group - 48 +: 48] | word_open;
        assign table_words_gated[48 * group +: 48] = table_words_gated[48 * group - 48 +: 48] | word_gated;
      end
    end
  endgenerate

  // read data of the open copy's memories, which the gated copy shares
  (* keep *) wire [287:0] words;

  // reset in the first step, then free
  reg started = 1'b0;
  reg clk_was = 1'b0;
  reg settled = 1'b0;
  reg [287:0] words_was = 288'd0;
  reg [11:0] ramp_was = 12'd0;

  always @($global_clock) begin
    started <= 1'b1;
    clk_was <= clk;
    settled <= started;
    words_was <= words;
    ramp_was <= tm_ramp;
  end

  // the clock turns in every step, so that a depth counts clock edges
  always @* begin
    if (!started) begin
      assume (!rst_n && !clk);
    end else begin
      assume (clk != clk_was);

`ifdef REACH
      // The check from reset follows one turn, with the table port idle and the read data
      // and ramp fixed after the first step. Without these limits each step from the first
      // read on took over 40 s.
      assume (rst_n && !request && frame_seen && tm_rev);
      if (settled) begin
        assume (words == words_was && tm_ramp == ramp_was);
      end
`endif

      assert (control_open == control_gated);
      assert (open == gated);

      // A table read keeps its request and address up to the acknowledge. Proving
      // this along the way keeps the induction from starting with a read in
      // flight whose address the register file has already let go.
      assert (table_read == 2'd0 || (held && table_wait));
      assert (table_read != 2'd3);
      assert (!table_ack || table_wait);

      // step decode
      assert (reading == (step >= 4'd1 && step <= 4'd10));
      assert (load_previous == (step == 4'd3 || step == 4'd8));
      assert (load_first == (step == 4'd6 || step == 4'd11));
      assert (use_neighbour == (step == 4'd10 || step == 4'd15));
      assert (writing == ((step >= 4'd7 && step <= 4'd10) || step >= 4'd12));

      // read gates open after each read
      assert (!(step >= 4'd2 && step <= 4'd11) || read == 6'h3f);
      assert (!(table_read[0] && held_memory < 3'd6) || (read & (6'd1 << held_memory)) != 6'd0);

      // The gated copy's pipeline holds the open copy's values only in the steps
      // that load and read them. Outside those steps the two may differ.
      assert (!(step >= 4'd3 && step <= 4'd12) || memory_open == memory_gated);
      assert (!(table_read[1] && held_memory < 3'd6) || table_word_open == table_word_gated);
      assert (table_data_open == table_data_gated);
      assert (!(step >= 4'd4) || previous_open == previous_gated);
      assert (!(step >= 4'd5) || low_open == low_gated);
      assert (!(step >= 4'd5 && step <= 4'd13) || difference_open == difference_gated);
      assert (!(step >= 4'd6 && step <= 4'd14) || blend_open == blend_gated);
      assert (!(step >= 4'd7) || last_open == last_gated);
      assert (first_open == first_gated);
    end
  end

endmodule
