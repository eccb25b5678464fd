==============================================================
place_1   first placements of the full RTL
==============================================================

1 Cause
=======

The first placement of the full RTL (``make flow``, 6 threads, slow corner,
5% OCV, scan flops and clock gates in, ideal clocks) missed the FUNC_HI target
of -50 ps. Every failing endpoint was a write-data or address pin of the two
QP state macros (``u_engine.u_qp_unit.u_record_high`` and ``u_record_low``).
The path runs from ``verdict_pointer_q`` through about 30 levels of the cache
write-back select, and its last gate (an ``AOI21x1``) drove 12 fF of wire to
the macro pin with a 149 ps slew::

    _129592_/Y (AOI21x1_ASAP7_75t_SL)      53.8   906.0 ^
    rebuffer5172/Y (INVx4_ASAP7_75t_SL)   47.3   953.3 v
    rebuffer5173/Y (INVx4_ASAP7_75t_SL)   53.9  1007.2 ^
    u_record_high.u_macro/wd_in[61]               1009.1 ^
    library setup time                 -50.0   920.0
    slack (VIOLATED)                           -89.1

The QP macros stood at the east end of the west third, 6 um from the west
staging pair, so the QP logic spread on both sides of a narrow channel.

2 Fix
=====

Three changes were made, one run each:

1. ``repair_timing -setup`` after ``repair_design`` in ``flow/place.tcl``,
   which sized the weak drivers of the long wires.
2. The QP macros were moved to the middle of the west third, so that the QP
   unit surrounds them and the channel beside the staging pair is gone.
3. The core clock mux (the AO222 that drives ``mac_clk``) is placed at the
   core centre in ``flow/floorplan.tcl``, where the plan, Section 12.2
   puts the clock root. The placer then no longer pulls the QP unit towards
   the mux.
4. The pins, placed by the pin placer until then, are placed in the order of
   the integration notes, Section 6, with bit i of dma_out under bit i of
   dma_in.

Table 1 gives the placed slack at the slow corner after each run.

.. table:: Table 1. Placed slack, ps

   ===================  ========  ========  ========  ========
   Run                  HI WNS    HI TNS    LO WNS    hold
   ===================  ========  ========  ========  ========
   first placement      -89.1     -3888.2   198.6     -9.4
   + repair_timing      -51.3     -2035.6   201.3     -9.4
   + QP macros moved    -34.3     -425.3    156.4     -9.4
   + clock root fixed   3.4       0.0       229.1     -9.3
   later netlist        13.9      0.0       195.4     -9.4
   + pins in order      22.1      0.0       136.0     -9.4
   revised QP unit      -39.5     -9351.3   140.4     -9.6
   later RTL            -69.9     -13498.5  140.7     -9.6
   + deeper repair      -55.0     -10954.6  150.6     -9.6
   + density 0.55       -72.3     -12406.9  107.2     -11.5
   ===================  ========  ========  ========  ========

The two rows before the last are on a netlist of 70,662 cells. There the
worst FUNC_HI path runs from ``u_rx_parser.header[56]`` to
``u_engine.u_qp_unit.slot_next_epsn_q[3][23]``, and the worst FUNC_LO path is
the feedthrough's output stage, ``u_feedthrough.out_data[177]`` to
``dma_out_data[177]``, on clk_hi. SHIFT has 699.6 ps of slack.

The row "revised QP unit" is the flow unchanged on an RTL of 73,917 cells,
whose QP unit was revised; synthesis itself estimated it 73 ps short of the
clock. The worst path is the QP cache loop, from
``u_engine.u_qp_unit.verdict_pointer_q[1]`` to ``lead_valid_q[1]``, and the
failing ends all lie in ``u_qp_unit``.

The next RTL (74,824 cells, 93 ps short by the synthesis estimate) took the
placed slack to -69.9 ps, with the worst path from ``u_rx_parser.header[57]``
to ``u_engine.u_qp_unit.slot_next_epsn_q[3][23]``. Repair with a 20 ps margin
over every failing end (``repair_timing -setup -setup_margin 20 -repair_tns
100``) brought it to -55.0 ps, now from ``verdict_pointer_q[1]`` to
``u_engine.u_qp_unit.request_psn_q[2][3]``, and stays in the flow. A lower
placement density made it worse and was taken back. The FUNC_LO worst path is
the feedthrough output stage, ``u_feedthrough.out_data[484]`` to
``dma_out_data[484]``, and SHIFT has 786.8 ps of slack.

3 Open
======

The last kept run misses the FUNC_HI target of -50 ps by 5 ps, with -11.0 ns
of TNS, all in the QP unit's one-cycle loop and the paths into it. The
synthesis estimate misses the clock there already, so the loop needs a
shorter RTL path; the flow has no further lever short of it. The RTL changed
between these runs as units landed, so the four rows do not
compare one netlist. Hold is shown before any hold repair, which comes after
the clock tree. The QP write-back path has logic in front of the macro pins;
the plan expects registered macro inputs with 600 ps of slack, so the margin
left here rests on placement.
