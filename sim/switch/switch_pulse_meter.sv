// Measures every high and low pulse of one clock pin
module switch_pulse_meter #(
  parameter int POINT = 0
) (
  input logic clock
);

  import switch_pulse_pkg::*;

  logic    last_level = 1'bx;
  realtime last_edge = 0.0;
  realtime width;

  initial meters[POINT]++;

  always @(clock) begin
    if (clock !== 1'b0 && clock !== 1'b1) begin
      if (armed)
        unknowns[POINT]++;
      last_level = 1'bx;
    end else begin
      // A pulse counts only between two clean edges, so the first edge after an unknown
      // level starts a new measurement.
      if (armed && last_level === ~clock) begin
        width = $realtime - last_edge;
        pulses[POINT]++;
        if (clock === 1'b0 && width < shortest_high[POINT]) begin
          shortest_high[POINT] = width;
          shortest_high_where[POINT] = $sformatf("%m");
          shortest_high_time[POINT] = $realtime;
        end
        if (clock === 1'b1 && width < shortest_low[POINT]) begin
          shortest_low[POINT] = width;
          shortest_low_where[POINT] = $sformatf("%m");
          shortest_low_time[POINT] = $realtime;
        end
      end
      last_level = clock;
      last_edge = $realtime;
    end
  end

endmodule
