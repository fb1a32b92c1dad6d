// Shortest clock pulses seen at each measuring point of the clock-switch testbench
package switch_pulse_pkg;

  localparam int POINTS = 3;
  localparam int POINT_CORE = 0;
  localparam int POINT_RES = 1;
  localparam int POINT_SRAM = 2;

  // Meters count only while armed, from the first release of the core reset on.
  bit armed = 1'b0;

  int      meters [POINTS] = '{default: 0};
  int      pulses [POINTS] = '{default: 0};
  int      unknowns [POINTS] = '{default: 0};
  realtime shortest_high [POINTS] = '{default: 1.0e9};
  realtime shortest_low [POINTS] = '{default: 1.0e9};
  string   shortest_high_where [POINTS] = '{default: ""};
  string   shortest_low_where [POINTS] = '{default: ""};
  realtime shortest_high_time [POINTS] = '{default: 0.0};
  realtime shortest_low_time [POINTS] = '{default: 0.0};

  function automatic string point_name(input int point);
    case (point)
      POINT_CORE: return "core_clk";
      POINT_RES: return "res_clk";
      default: return "SRAM clk";
    endcase
  endfunction

endpackage
