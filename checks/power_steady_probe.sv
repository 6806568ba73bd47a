`timescale 1ns/1ps

// STEADY_DUT and STEADY_SWAP_CLOCK are defined in a file written for each run.
module power_steady_probe;

  string dump;
  longint begin_ps = -1;
  longint end_ps = -1;

  // dump of the whole run, or of a window that ends the run
  initial begin
    if (!$value$plusargs("steady_dump=%s", dump)) begin
      $fatal(1, "power_steady_probe: no +steady_dump=FILE");
    end
    void'($value$plusargs("steady_begin_ps=%d", begin_ps));
    void'($value$plusargs("steady_end_ps=%d", end_ps));
    $dumpfile(dump);
    if (begin_ps < 0 && end_ps < 0) begin
      $dumpvars(0, `STEADY_DUT);
    end else begin
      if (begin_ps < 0 || end_ps <= begin_ps) begin
        $fatal(1, "power_steady_probe: window from %0d to %0d ps", begin_ps, end_ps);
      end
      #(begin_ps * 1ps);
      $dumpvars(0, `STEADY_DUT);
      $display("STEADY window from %.3f", $realtime);
      #((end_ps - begin_ps) * 1ps);
      $display("STEADY window to %.3f", $realtime);
      $finish;
    end
  end

  // core clock edges, counted from the start of the run
  longint edges = 0;
  longint released = 0;
  realtime edge_time = 0.0;
  realtime period = 0.0;

  always @(posedge `STEADY_DUT.core_clk) begin
    if (edges > 0) begin
      period = $realtime - edge_time;
    end
    edges = edges + 1;
    edge_time = $realtime;
    released = `STEADY_DUT.core_rst_n ? released + 1 : 0;
  end

  // A swap is an edge at which the swap gate passes a pulse. Pulses under reset and in the few
  // cycles after its release are not counted, because a gate may be held open while its domain
  // is in reset.
  bit pulsed = 1'b0;

  always @(posedge `STEADY_SWAP_CLOCK) begin
    pulsed = 1'b1;
  end

  always @(negedge `STEADY_DUT.core_clk) begin
    if (pulsed && released > 8 && !`STEADY_DUT.scan_en) begin
      $display("STEADY swap %0d %.3f", edges, edge_time);
    end
    pulsed = 1'b0;
  end

  final begin
    $display("STEADY end %0d %.3f %.3f", edges, $realtime, period);
  end

endmodule
