==============================================================
route_4   grid against the drop at the SRAMs, one clock entry
==============================================================

1 Cause
=======

The whole sign-off run on route_3 (signoff_3) failed two items besides the
open mutants bar::

    FAIL  ir           drop/VDD: 4.0464 % (at most 3), 28.3 mV at
                       u_emu_bridge.u_tx_low.u_macro (247.342, 149.76)
                       drop/VSS: 4.161 % (at most 3), 29.1 mV at
                       u_emu_bridge.u_rx_low.u_macro (247.342, 85.776)
    FAIL  electrical   slew/FUNC_HI/SS: 1 pins over; worst hold40122/A
                       0.3211 ns (at most 0.32), also in FUNC_LO and SHIFT

The project's drop estimate on the tree stage (``make ir-estimate``, slow
corner, activity 0.2, the macros' views only) put the same five macros at the
top: the four register files of the bridge and the read table. Only they were
over 3% on VDD. A register file is 8.4 um wide and 28 um tall, and its 18 VDD
pins on M4 reach the core grid through four M5 straps of the macro grid,
which meet the core grid only where M6 crosses them, twice a rail at a pitch
of 10.8 um.

2 Fix
=====

- M6 straps at 5.4 um, so that each macro meets the core grid at twice the
  points. Alone this gave 2.76% (VDD) and 3.80% (VSS) in the estimate, with
  VSS now highest in the west third, 45 um from the nearest VSS strap on M9.
- M8, which carries no signal, at half the bump pitch, so that the current
  reaches the edge columns sideways. Together: 2.28% (VDD) and 2.77% (VSS).
  Moving the M9 columns so that VDD took both outer ones was tried first and
  made VSS worse (5.18%), so it was taken back.
- The ECO aims 10% under the libraries' slew limit.

The first route_4 database missed the insertion budget from clk_lo by 10 ps
(360.2 ps): the tree builder had put a buffer ahead of the clk_lo entry buffer
and another behind it. The clock tree script now joins the mux inputs to the
entry buffers again and removes the buffers left without a load. The ECO
repairs setup at the slow corner first and then hold at both corners in every
mode, because a setup pass after the hold passes had left FUNC hold at -5.5 ps
(FF) and SHIFT hold at -12.7 ps (SS).

3 Results
=========

Table 1 compares route_3 and route_4, one mode and one corner a session on
the extracted database (``make timing-final``).

.. table:: Table 1. route_3 and route_4

   ========================================  ================  ================
   Figure                                    route_3           route_4
   ========================================  ================  ================
   FUNC_HI setup, slow, ps                   +16.3             +3.1
   FUNC_LO setup, slow, ps                   +66.4             +113.9
   Hold, fast, FUNC and SHIFT, ps            +11.2, +6.4       +9.1, +9.5
   Hold, slow, FUNC and SHIFT, ps            +27.4, +15.4      +25.8, +27.1
   Core insertion from clk_hi, slow, ps      285.6 to 331.4    286.2 to 341.7
   Core insertion from clk_lo, slow, ps      299.7 to 345.5    292.2 to 347.7
   SHIFT spread, slow, ps                    58.0              67.0
   Drop estimate, VDD and VSS                4.5%, 4.6%        1.7%, 2.6%
   Standard cells, hold cells among them     116,442, 21,671   118,303, 23,136
   ========================================  ================  ================

A last fault showed in the first sign-off items of route_4: a repair had taken
the port buffer of apb_pwdata[31] out again, so the buffers at signal ports
are now kept (commit 2dc8854), and the table gives that database.

The sign-off figures of route_4 are in the README (run route4b, a partial
run of the layout, timing and drop checks).

4 Hold in SHIFT at the input ports
==================================

The partial sign-off run route4b found hold missed in SHIFT on the input
paths from the emulator link::

    fail hold/SHIFT/FF: -0.007939 ns, emu_rx_data[39] to
         u_emu_bridge.rx_port_data[39]$_DFFE_PP_/D; 27 of 52092 endpoints miss
    fail hold/SHIFT/TT: -0.001451 ns, 1 of 52092 endpoints miss

The project's own reading of the same database put SHIFT hold at FF at
+9.5 ps, so no ECO pass saw these paths. A trial ECO with a 20 ps hold margin
on the SHIFT pass at the fast corner (run route4c, not kept) left them as
they were: 26 endpoints at -7.9 ps. Each of these paths runs from the port
through its port buffer, which is kept dont-touch since commit 2dc8854; that
may keep the repair from buffering there, which was not checked. The next
step is a hold pass on these nets against sign-off's own parasitics.

