module reg_core #(
  parameter int TAPS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        access_req,
  input  logic        access_we,
  input  logic [15:0] access_addr,
  input  logic [15:0] access_wdata,
  output logic        access_ack,
  output logic [15:0] access_rdata,

  output logic        corr_en,
  output logic        swap_hold,
  output logic [6:0]  lead,
  output logic [6:0]  advance,
  output logic [5:0]  release_slot,

  input  logic        frame_seen,
  input  logic        slice_load,
  input  logic        slice_first,
  input  logic [3:0]  lane_aligned,
  input  logic [3:0]  lane_misalign,
  input  logic [3:0]  lane_overflow,
  input  logic [1:0]  output_clipped,
  input  logic [1:0]  fir_saturated,

  input  logic        rev_accept,
  input  logic [1:0]  turn_offset,
  input  logic        swap_done,
  input  logic        turn_start,
  input  logic [8:0]  turn_length,
  input  logic        turn_valid,
  input  logic        turn_overrun,

  output logic        tap_req,
  output logic        tap_we,
  output logic [12:0] tap_addr,
  output logic [11:0] tap_wdata,
  input  logic        tap_ack,
  input  logic [11:0] tap_rdata,

  output logic        delay_req,
  output logic        delay_we,
  output logic [8:0]  delay_addr,
  output logic [15:0] delay_wdata,
  input  logic        delay_ack,
  input  logic [15:0] delay_rdata
);

  localparam logic [15:0] BLOCK_ID = 16'hb1ff;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    TABLE
  } state_t;

  // handshake
  logic        request;
  state_t      state_q;
  logic        ack_q;
  logic        aborted_q;
  logic        command_we_q;
  logic [15:0] command_addr_q;
  logic [15:0] command_wdata_q;
  logic        tap_req_q;
  logic        delay_req_q;
  logic [15:0] rdata_q;
  logic        take;
  logic        complete;
  logic [15:0] complete_data;

  // The request synchronizer and the acknowledge take no core reset. An acknowledge that the port
  // may have seen then stays high across a core reset, and no new access reloads the read data,
  // until the port has copied it and dropped its request.
  logic request_stage1_q;
  logic request_stage2_q;

  always_ff @(posedge clk) begin
    request_stage1_q <= access_req;
    request_stage2_q <= request_stage1_q;
  end

  assign request = request_stage2_q;

  assign take = request && !ack_q && (state_q == IDLE);

  // address map
  logic       tap_window;
  logic       delay_window;
  logic       register_window;
  logic [3:0] index;
  logic       register_write;

  assign tap_window      = command_addr_q[15:13] == 3'b001;
  assign delay_window    = command_addr_q[15:9] == 7'b0100000;
  assign register_window = command_addr_q[15:4] == '0;
  assign index           = command_addr_q[3:0];
  assign register_write  = (state_q == DECODE) && command_we_q && register_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_we_q    <= 1'b0;
      command_addr_q  <= '0;
      command_wdata_q <= '0;
    end else if (take) begin
      command_we_q    <= access_we;
      command_addr_q  <= access_addr;
      command_wdata_q <= access_wdata;
    end
  end

  // an access that loses its request in a cfg reset is still carried out, but its
  // acknowledge is dropped, so that a new request cannot take it for its own
  always_ff @(posedge clk) begin
    if (complete) begin
      ack_q <= request && !aborted_q;
    end else if (!request) begin
      ack_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      aborted_q   <= 1'b0;
      tap_req_q   <= 1'b0;
      delay_req_q <= 1'b0;
    end else begin
      if (take) begin
        aborted_q <= 1'b0;
      end else if ((state_q != IDLE) && !request) begin
        aborted_q <= 1'b1;
      end

      case (state_q)
        IDLE: begin
          if (take) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          if (tap_window) begin
            tap_req_q <= 1'b1;
            state_q   <= TABLE;
          end else if (delay_window) begin
            delay_req_q <= 1'b1;
            state_q     <= TABLE;
          end else begin
            state_q <= IDLE;
          end
        end
        TABLE: begin
          if (complete) begin
            tap_req_q   <= 1'b0;
            delay_req_q <= 1'b0;
            state_q     <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // settings
  logic       settings_clk;
  logic       settings_write;
  logic [1:0] control_q;
  logic [6:0] lead_q;
  logic [6:0] advance_q;
  logic [5:0] release_q;

  assign settings_write = register_write && (index >= 4'd1) && (index <= 4'd4);

  // the gate also opens in reset, because a two-state simulator sees no reset edge
  // at time zero and these flops would otherwise keep their start values
  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_write || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_q <= '0;
      lead_q    <= 7'd64;
      advance_q <= '0;
      release_q <= 6'd13;
    end else begin
      if (index == 4'd1) begin
        control_q <= command_wdata_q[1:0];
      end
      if (index == 4'd2) begin
        lead_q <= command_wdata_q[6:0];
      end
      if (index == 4'd3) begin
        advance_q <= command_wdata_q[6:0];
      end
      if (index == 4'd4) begin
        release_q <= command_wdata_q[5:0];
      end
    end
  end

  assign corr_en      = control_q[0];
  assign swap_hold    = control_q[1];
  assign lead         = lead_q;
  assign advance      = advance_q;
  assign release_slot = release_q;

  // sticky flags, a new event wins over a clear in the same cycle
  logic [12:0] flags_q;
  logic [12:0] flags_clear;

  assign flags_clear = (register_write && (index == 4'd6)) ? command_wdata_q[12:0] : 13'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_q <= '0;
    end else begin
      flags_q <= (flags_q & ~flags_clear) | {turn_overrun, fir_saturated, output_clipped, lane_misalign, lane_overflow};
    end
  end

  // both ages start at 2 in the cycle after the strobe, so that they read e - F
  // and e - M in the cycle that ends with edge e, and the frame age wraps with
  // the multiframe to stay right across a missing strobe
  logic [5:0] frame_age_q;
  logic [5:0] lane_latency_q;
  logic [6:0] swap_age_q;
  logic [6:0] swap_latency_q;
  logic [1:0] turn_offset_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_age_q    <= '0;
      lane_latency_q <= '0;
      swap_age_q     <= '0;
      swap_latency_q <= '0;
      turn_offset_q  <= '0;
    end else begin
      frame_age_q <= frame_seen ? 6'd2 : frame_age_q + 6'd1;
      if (slice_first && slice_load) begin
        lane_latency_q <= frame_age_q;
      end
      swap_age_q <= rev_accept ? 7'd2 : swap_age_q + 7'd1;
      if (swap_done) begin
        swap_latency_q <= swap_age_q;
      end
      if (rev_accept || turn_start) begin
        turn_offset_q <= turn_offset;
      end
    end
  end

  // read data
  logic [15:0] register_rdata;

  always_comb begin
    register_rdata = '0;
    if (register_window) begin
      case (index)
        4'd0:    register_rdata = BLOCK_ID;
        4'd1:    register_rdata = {14'd0, control_q};
        4'd2:    register_rdata = {9'd0, lead_q};
        4'd3:    register_rdata = {9'd0, advance_q};
        4'd4:    register_rdata = {10'd0, release_q};
        4'd5:    register_rdata = {11'd0, turn_valid, lane_aligned};
        4'd6:    register_rdata = {3'd0, flags_q};
        4'd7:    register_rdata = {10'd0, lane_latency_q};
        4'd8:    register_rdata = {9'd0, swap_latency_q};
        4'd9:    register_rdata = {7'd0, turn_length};
        4'd10:   register_rdata = {14'd0, turn_offset_q};
        4'd11:   register_rdata = 16'(TAPS);
        default: register_rdata = '0;
      endcase
    end
  end

  always_comb begin
    complete      = 1'b0;
    complete_data = register_rdata;
    if ((state_q == DECODE) && !tap_window && !delay_window) begin
      complete = 1'b1;
    end else if ((state_q == TABLE) && tap_req_q && tap_ack) begin
      complete      = 1'b1;
      complete_data = {{4{tap_rdata[11]}}, tap_rdata};
    end else if ((state_q == TABLE) && delay_req_q && delay_ack) begin
      complete      = 1'b1;
      complete_data = delay_rdata;
    end
  end

  // read data has no reset, so that an acknowledge seen by the port across a
  // core reset still carries its data
  always_ff @(posedge clk) begin
    if (complete) begin
      rdata_q <= complete_data;
    end
  end

  assign access_ack   = ack_q;
  assign access_rdata = rdata_q;

  assign tap_req     = tap_req_q;
  assign tap_we      = command_we_q;
  assign tap_addr    = command_addr_q[12:0];
  assign tap_wdata   = command_wdata_q[11:0];
  assign delay_req   = delay_req_q;
  assign delay_we    = command_we_q;
  assign delay_addr  = command_addr_q[8:0];
  assign delay_wdata = command_wdata_q;

endmodule
