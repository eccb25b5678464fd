// ==============================================================
// mux_monitor.sv   pulse widths and switch times at a clock mux
// ==============================================================

`timescale 1ns/1ps

module mux_monitor #(
  parameter int    SWITCHES = 32,
  parameter real   WINDOW_AFTER_NS = 10.0,
  parameter real   EDGE_WINDOW_NS = 0.0,
  parameter string NAME = "MUX"
) (
  input logic clock_out,
  input logic select,
  input logic clock_hi,
  input logic clock_lo,
  input logic armed
);

  // ============================================================
  // Switch records
  // ============================================================

  // A switch starts at the change of the select at the mux and ends
  // at the first rising edge of clock_out made by the new source.
  // Pulses that end from its start until WINDOW_AFTER_NS past that
  // edge belong to the switch, all others to steady running.
  bit      to_lo [SWITCHES];
  realtime started [SWITCHES];
  realtime first_edge [SWITCHES];
  realtime narrowest_high [SWITCHES];
  realtime narrowest_low [SWITCHES];
  int      count = 0;

  realtime steady_high = 1.0e9;
  realtime steady_low = 1.0e9;
  int      steady_pulses = 0;
  int      unattributed = 0;
  int      unknown = 0;
  int      overflow = 0;

  realtime hi_rise = -1;
  realtime lo_rise = -1;
  realtime out_rise = -1;
  realtime out_fall = -1;
  logic    last_hi = 1'bx;
  logic    last_lo = 1'bx;
  logic    last_out = 1'bx;
  logic    last_select = 1'bx;

  // With cell delays an output edge trails the source edge that
  // made it, by at most EDGE_WINDOW_NS. At zero delay the two fall
  // in the same time step.
  function automatic bit recent(realtime rise);
    return rise >= 0 && $realtime - rise <= EDGE_WINDOW_NS;
  endfunction

  function automatic void pulse(bit high, realtime width);
    int current;
    current = count - 1;
    if (current >= 0 && (first_edge[current] < 0
                         || $realtime <= first_edge[current] + WINDOW_AFTER_NS)) begin
      if (high && width < narrowest_high[current]) narrowest_high[current] = width;
      if (!high && width < narrowest_low[current]) narrowest_low[current] = width;
    end else begin
      steady_pulses++;
      if (high && width < steady_high) steady_high = width;
      if (!high && width < steady_low) steady_low = width;
    end
  endfunction

  // ============================================================
  // Edges
  // ============================================================

  // One process sees the sources and the output, so an output edge is
  // matched to a source edge of the same time step in whichever order
  // the simulator wakes it.
  always @(clock_hi or clock_lo or clock_out or select) begin
    if (last_hi === 1'b0 && clock_hi === 1'b1) hi_rise = $realtime;
    if (last_lo === 1'b0 && clock_lo === 1'b1) lo_rise = $realtime;

    if (armed) begin
      if ($isunknown(clock_out) || $isunknown(select)) begin
        unknown++;
        if (unknown <= 10)
          $display("%s unknown output %b or select %b at %0.3f ns", NAME, clock_out, select, $realtime);
      end

      // Select change at the mux
      if (select !== last_select && !$isunknown(select) && !$isunknown(last_select)) begin
        if (count < SWITCHES) begin
          to_lo[count] = select;
          started[count] = $realtime;
          first_edge[count] = -1;
          narrowest_high[count] = 1.0e9;
          narrowest_low[count] = 1.0e9;
          count++;
        end else begin
          overflow++;
        end
      end

      // Rising edge, and the source that made it
      if (last_out === 1'b0 && clock_out === 1'b1) begin
        if (!recent(hi_rise) && !recent(lo_rise)) begin
          unattributed++;
          if (unattributed <= 10)
            $display("%s rising edge at %0.3f ns without a source edge", NAME, $realtime);
        end
        if (count > 0 && first_edge[count - 1] < 0 && recent(to_lo[count - 1] ? lo_rise : hi_rise))
          first_edge[count - 1] = $realtime;
        if (out_fall >= 0) pulse(0, $realtime - out_fall);
        out_rise = $realtime;
      end

      if (last_out === 1'b1 && clock_out === 1'b0) begin
        if (out_rise >= 0) pulse(1, $realtime - out_rise);
        out_fall = $realtime;
      end
    end

    last_hi = clock_hi;
    last_lo = clock_lo;
    last_out = clock_out;
    last_select = select;
  end

  // ============================================================
  // Report
  // ============================================================

  // Widths in ps, or -1 where no pulse was seen
  function automatic int picoseconds(realtime width);
    return width > 1.0e6 ? -1 : $rtoi(width * 1000.0 + 0.5);
  endfunction

  function automatic void report();
    for (int index = 0; index < count; index++) begin
      if (first_edge[index] < 0)
        $display("%s SWITCH %0d %s select %0.3f ns first_edge none high_ps %0d low_ps %0d",
                 NAME, index, to_lo[index] ? "hi_to_lo" : "lo_to_hi", started[index],
                 picoseconds(narrowest_high[index]), picoseconds(narrowest_low[index]));
      else
        $display("%s SWITCH %0d %s select %0.3f ns first_edge %0.3f ns high_ps %0d low_ps %0d",
                 NAME, index, to_lo[index] ? "hi_to_lo" : "lo_to_hi", started[index], first_edge[index],
                 picoseconds(narrowest_high[index]), picoseconds(narrowest_low[index]));
    end
    $display("%s STEADY pulses %0d high_ps %0d low_ps %0d", NAME, steady_pulses,
             picoseconds(steady_high), picoseconds(steady_low));
    $display("%s EDGES unattributed %0d unknown %0d overflow %0d", NAME, unattributed, unknown, overflow);
  endfunction

endmodule
