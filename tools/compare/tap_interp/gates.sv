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

  // table port of the joined registers, in the order the script gives
  wire       held;
  wire       table_wait;
  wire [1:0] table_read;
  wire       table_ack;

  assign held = control_open[0];
  assign table_wait = control_open[87];
  assign table_read = control_open[89:88];
  assign table_ack = control_open[90];

  // reset in the first step, then free
  reg started = 1'b0;
  reg clk_was = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    clk_was <= clk;
  end

  // the clock turns in every step, so that a depth counts clock edges
  always @* begin
    if (!started) begin
      assume (!rst_n && !clk);
    end else begin
      assume (clk != clk_was);
      assert (control_open == control_gated);
      assert (open == gated);

      // A table read keeps its request and address up to the acknowledge. Proving
      // this along the way keeps the induction from starting with a read in
      // flight whose address the register file has already let go.
      assert (table_read == 2'd0 || (held && table_wait));
      assert (table_read != 2'd3);
      assert (!table_ack || table_wait);
    end
  end

endmodule
