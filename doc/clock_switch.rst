==============================================================
tsa clock switch
==============================================================

The core clock clk_core is made by a glitch-free mux of clk_hi (1.0 GHz) and
clk_lo (625 MHz) in ``tsa_clocks``. Each source has enable flops clocked on its
falling edge, and the two enables interlock, so the old clock stops low before
the new one starts. The gating and the scan mux are one AO222 cell,
u_clocks.u_core_mux.u_cell, whose output Y is the clk_core root. The block
forwards clk_core on mac_clk through one buffer beside the pin, fed from a
net of the core tree near it (integration notes, Section 3.3). This document
gives the pulse widths and switch times at the root and at mac_clk of the
route_12 layout, built by the flow of commit 34228e6 from the RTL of commit
4e2db36, with the cell and wire delays of the routed clock path.

The same report on route_17 (commit 2e4700c, record run signoff_13) passed in
every mode and corner. Its narrowest pulse at mac_clk is 464.5 ps low (FUNC_HI
slow, timer check), 5.4 ps wider than on route_12, at the root 477.5 ps, and a
switch takes at most 4.68 clk_lo periods in the timed simulation. The tables
below give route_12.

1 Requirements
==============

Table 1 lists the requirements that this document judges.

.. table:: Table 1. Clock switch requirements

   ======================  ==============================================  ====================================
   Item                    Requirement                                     Source
   ======================  ==============================================  ====================================
   Narrowest pulse         no high or low pulse at the clk_core root       Plan, Section 4.2
                           narrower than 450 ps, in both directions
                           under traffic
   Switch time             within 8 clk_lo periods (12.8 ns) of the        Interface specification,
                           select's change at the mux                      Section 7.2
   Beats                   no beat lost on the MAC interface during a      Interface specification,
                           switch                                          Section 7.2
   ======================  ==============================================  ====================================

The same 450 ps limit is applied at mac_clk, because the MAC client is clocked
by it.

2 Normal operation
==================

2.1 Switch sequence
-------------------

``make mux-switch`` simulates the switch on the RTL and on the routed netlist
with the kit's cell models at zero delay. Traffic runs on the MAC receive port
and the feedthrough, and the select changes 16 times, 8 in each direction,
after waits of random length. The select is taken at the mux (the output of
u_clocks.u_gfm_select), and the switch ends at the first rising edge of the
new source at the root. Every rising edge at the root must be made by an edge
of one of the sources.

Table 2 gives the results on route_11, the earlier layout of the same RTL.
This simulation was not rerun on route_12, so the netlist rows are those of
the route_11 netlist.

.. table:: Table 2. Zero-delay switch simulation, route_11

   ========  ================  =====  =======  ======  =========  ==============
   Design    Direction         Count  High ps  Low ps  Switch ns  clk_lo periods
   ========  ================  =====  =======  ======  =========  ==============
   RTL       clk_hi to clk_lo  8      500      500     4.874      3.05
   RTL       clk_lo to clk_hi  8      500      500     7.500      4.69
   Netlist   clk_hi to clk_lo  8      500      500     4.874      3.05
   Netlist   clk_lo to clk_hi  8      500      500     7.500      4.69
   ========  ================  =====  =======  ======  =========  ==============

No rising edge at the root lacked a source edge, and no value at the root or
the select was unknown. The narrowest pulse in both directions is a whole half
period of clk_hi, so the mux adds no pulse of its own. At zero delay every
pulse at mac_clk equals the pulse at the root, and mac_clk is not measured
apart in this run.

2.2 Routed delays
-----------------

``make clock-switch-report`` reads 6_final.v and 6_final.spef of the routed
build and runs one fresh timer session for each functional mode (FUNC_HI,
FUNC_LO) at each corner (slow SS 0.63 V 100 C, fast FF 0.77 V 0 C), with the
mode's sign-off constraints. The sources are ideal clocks of 50% duty cycle,
and the constraints' derates (0.95 early, 1.05 late) apply.

The timer checks minimum pulse width at loads and ports, not at a driver pin.
The width at the root is therefore bounded from its arrivals: the early
arrival of the closing edge against the late arrival of the opening edge, with
no credit for the path that the two edges share. At mac_clk the timer's own
minimum pulse width check is used, which removes the common path's pessimism.
A duty-cycle width is also given for both points, with both edges from the
same analysis, late or early.

Table 3 gives the narrowest pulses in ps.

.. table:: Table 3. Narrowest pulses with routed delays (timer), route_12

   =======  ======  =========  ========  =========  ============  ===========  ============
   Mode     Corner  Root high  Root low  Root duty  mac_clk high  mac_clk low  mac_clk duty
   =======  ======  =========  ========  =========  ============  ===========  ============
   FUNC_HI  slow    491.5      472.1     484.4      484.7         459.1        480.5
   FUNC_HI  fast    494.1      483.1     491.1      495.5         472.8        484.0
   FUNC_LO  slow    790.9      772.5     785.1      784.8         760.1        781.0
   FUNC_LO  fast    794.3      783.4     791.1      796.0         773.2        784.0
   =======  ======  =========  ========  =========  ============  ===========  ============

The falling edge is slower than the rising edge through the AO222 and the
tree, so the low pulse is the narrower. The narrowest figure is the low pulse
of clk_hi at the slow corner: 472.1 ps at the root and 459.1 ps at mac_clk,
27.9 ps and 40.9 ps below the ideal 500 ps.

Table 4 gives the arrivals behind Table 3 in FUNC_HI, in ps. Rises count from
the source's rising edge and falls from its falling edge.

.. table:: Table 4. Arrivals at the root and mac_clk, FUNC_HI, route_12

   ======  =======  ========  ========  ========  ========
   Corner  Point    Rise min  Rise max  Fall min  Fall max
   ======  =======  ========  ========  ========  ========
   slow    root     78.4      90.8      82.3      106.3
   slow    mac_clk  309.9     362.4     316.0     382.0
   fast    root     51.5      59.4      53.5      68.4
   fast    mac_clk  204.6     236.7     211.3     252.7
   ======  =======  ========  ========  ========  ========

2.3 Gating at the mux enables
-----------------------------

The widths of Table 3 hold during a switch only if each enable changes while
its own source is low at the cell. Otherwise the AND term would cut a source
pulse short. The mode constraints hold the enables (A2, B2) constant, so the
report lifts that case analysis and has the timer infer a clock gating check
of zero margin at each enable: A2 against clk_hi at A1 and B2 against clk_lo
at B1. Setup requires the enable before the source rises at the cell, and hold
requires it after the source falls.

Table 5 gives the slack in ps. Both modes give the same figures, because the
enable paths and the uncertainties of clk_hi and clk_lo are the same in both.

.. table:: Table 5. Gating checks at the AO222 enables, route_12

   ======  ===  ===========  ==========  ===================================
   Corner  Pin  Setup slack  Hold slack  Launched by
   ======  ===  ===========  ==========  ===================================
   slow    A2   134.2        272.9       u_clocks.u_gfm_hi_enable.u_cell
   slow    B2   334.9        355.6       u_clocks.u_gfm_lo_enable.u_stage2
   fast    A2   277.1        153.7       u_clocks.u_gfm_hi_enable.u_cell
   fast    B2   507.6        201.9       u_clocks.u_gfm_lo_enable.u_stage2
   ======  ===  ===========  ==========  ===================================

Every check is met. A pulse at the root is therefore a whole source pulse
carried through the routed path, and its width is the source's half period
less the distortion of Table 3.

2.4 Timed simulation
--------------------

The same report writes the delays of the routed netlist with its parasitics
at each corner (SDF) and simulates the switch testbench on the whole netlist
with them: the slow corner's maximum delays and the fast corner's minimum
delays. Every cell of the netlist (108,941) and all but 1 of its 338,936 wire
delays are annotated, those into the output ports included. The kit's cell
models declare 10 ps precision, so the simulation runs at 1 ps throughout.
Timing checks are off in this run, because the synchronizers sample their
inputs at any phase by design. Setup, hold and gating are left to the timer.
The fast set holds 111 negative minimum delays, most of them on the outputs
of adder cells, and the simulator takes them as zero.

With delays, an edge at the root trails the source edge that made it. A root
edge is credited to a source when that source's AND term at the cell's inputs
rose within the last 0.1 ns, and a mac_clk edge when it rose within the last
0.5 ns.

Table 6 gives the results.

.. table:: Table 6. Switch simulation with routed delays, route_12

   ========  =======  ================  =====  =======  ======  =========  ==============
   Delays    Point    Direction         Count  High ps  Low ps  Switch ns  clk_lo periods
   ========  =======  ================  =====  =======  ======  =========  ==============
   slow max  root     clk_hi to clk_lo  8      505      490     4.614      2.88
   slow max  root     clk_lo to clk_hi  8      505      490     7.239      4.52
   slow max  mac_clk  clk_hi to clk_lo  8      511      484     4.871      3.04
   slow max  mac_clk  clk_lo to clk_hi  8      511      484     7.496      4.69
   fast min  root     clk_hi to clk_lo  8      501      496     4.724      2.95
   fast min  root     clk_lo to clk_hi  8      501      496     7.354      4.60
   fast min  mac_clk  clk_hi to clk_lo  8      506      491     4.884      3.05
   fast min  mac_clk  clk_lo to clk_hi  8      506      491     7.514      4.70
   ========  =======  ================  =====  =======  ======  =========  ==============

Every rising edge was credited to a source, no value was unknown, and the
pulses between switches were no narrower than those in the table. The
simulated pulses are wider than the timer's narrowest, because the written
delays carry no derate and the simulation meets each edge with one delay
where the timer takes the worse of the early and late analyses.

3 Results
=========

Table 7 sums up the narrowest pulses. The zero-delay figures give the
sequence of the switch, and the routed figures add the delays of the clock
path to it. The zero-delay row is that of route_11 (Table 2), and the other
rows are of route_12.

.. table:: Table 7. Narrowest pulses at the root and at mac_clk, route_12

   =======  =====================================  =======  ======  ======
   Point    Run                                    High ps  Low ps  Limit
   =======  =====================================  =======  ======  ======
   root     zero-delay simulation, route_11        500      500     450
   root     timed simulation, both corners         501      490     450
   root     timer bound, FUNC_HI slow              491.5    472.1   450
   mac_clk  timed simulation, both corners         506      484     450
   mac_clk  timer pulse check, FUNC_HI slow        484.7    459.1   450
   =======  =====================================  =======  ======  ======

Every pulse is at least 450 ps, in both directions. The longest switch is
7.500 ns at zero delay on route_11 (4.69 clk_lo periods) and 7.514 ns at
mac_clk with the fast corner's delays on route_12 (4.70 periods), within the
8 periods allowed. With delays the select at the mux comes from a flop at a
leaf of the clk_hi tree. On route_12 it changes 0.345 ns later than at zero
delay with the slow delays and 0.201 ns later with the fast ones, while a
rising edge at the root trails its source edge by 0.05 ns to 0.09 ns
(Table 4). The switches measured at the root are therefore 0.26 ns (slow) and
0.15 ns (fast) shorter than at zero delay, and those at mac_clk, which trails
the root by the core tree, are close to the zero-delay figures.

The zero-delay simulations of route_11 and the route_12 simulation with the
fast delays each accepted 3,781 receive beats, and the route_12 simulation
with the slow delays accepted 3,779. Every simulation carried 3,939
feedthrough beats, and no APB access or status read failed. The two beats
were traced in run switch_traffic_1. The beats of the slow run are, one by
one, the first 3,779 beats of the other runs at the same mac_clk edges. The
slow delays move the hand-over past one more source edge at three of the
sixteen switches, so the slow run makes 4,182 mac_clk edges in the time in
which the others make 4,185, and the two beats that it lacks fall after its
last edge. No beat is lost.

The switch testbench counts beats but does not judge their data or order.
``make switch-traffic`` does, with the routed delays at both corners: it runs
the clock_switch run of the main testbench, six switches under traffic, on
the routed netlist, and checks every transmitted frame, delivery and
feedthrough beat and the unknown outputs across the switches. On route_12 it
passed at both corners with 210 frames and 28,055 feedthrough cycles checked,
and it fails when a valid output reaches its port a cycle late
(switch_traffic_1).

4 Limits
========

The sources are timed as ideal clocks. The plan leaves 50 ps of the clk_hi
half period for the source's duty-cycle error, and the integration notes
allow the chip a clk_hi phase of 450 ps. The routed path itself takes up to
27.9 ps of a low pulse at the root and 40.9 ps at mac_clk on route_12: the
ideal 500 ps less the narrowest low pulse of Table 3 (472.1 ps and 459.1 ps,
FUNC_HI at the slow corner). A clk_hi low phase must be at least the 450 ps
limit plus that loss, 477.9 ps for the root and 490.9 ps for mac_clk. A source
at the integration notes' 450 ps would not meet the limit at either point on
route_12.

The root width is a bound from arrivals, because the timer checks no pulse
width at a driver pin. It gives no credit for the shared path, so it is lower
than the root's true width.

The timed simulation checks no setup or hold. The edge windows of Section 2.4
would credit a spurious edge to a source if it fell within the window after
that source's AND term rose. Such an edge would still show as a narrow pulse.

5 Commands
==========

Table 8 lists the targets.

.. table:: Table 8. Targets

   =========================  ============================================================
   Target                     Runs
   =========================  ============================================================
   mux-switch                 zero-delay switch simulation on the RTL and the netlist
   mux-switch-case            the monitor on a 200 ps pulse and a late switch, must fail
   clock-switch-report        timer in FUNC_HI and FUNC_LO at both corners, delays written
                              at both corners and the switch simulated with them
   clock-switch-report-case   the same design held to 600 ps, timer results with
                              sections cut off, dropped or unreadable, and the slow
                              delays with a 130 ps fall through the mux, must fail
   =========================  ============================================================

Both report targets are part of ``make signoff``. The zero-delay figures of
this document come from ``make mux-switch`` with FLOW set to the route_11
build, and all others from ``make clock-switch-report`` with FLOW set to the
route_12 build. In the route_12 run the four timer sessions took 68 s together
with 2 threads each, and the timed simulations 61.4 s (slow) and 58.3 s
(fast). ``make clock-switch-report-case`` was not run on route_12.
