==============================================================
switch_traffic_1   beats across the clock switch, with delays
==============================================================

The requirements ask for the core clock switch in both directions under
traffic. Until this run the only simulation of the routed netlist with its
delays was that of the switch testbench, which drives random frames and
counts beats. It found the mux output clean, but a lost, repeated or
corrupted beat across a switch would not have been seen. This run traces the
two receive beats by which its counts differed between the corners, and adds
a timed run of the full testbench across six switches.

The layout is route_12, taken from the build of the release run (the netlist,
DEF and parasitics of that build, copied to a build folder of its own). The
delays are those that ``make clock-switch-report`` writes for FUNC_HI at the
slow corner (latest values) and the fast corner (earliest values). Every
simulation ran with 4 threads.

1 The two receive beats
=======================

The switch testbench accepted 3,781 receive beats with zero delay and with
the fast delays, and 3,779 with the slow delays. The testbench now prints
the beats and the mac_clk edges counted at each settled switch, and with
+trace_beats a line for every beat accepted, with its mac_clk edge, its last
flag and a fold of its data. The plusarg is read inside the existing initial
block, because a process of its own would shift the random streams of the
processes declared after it (a first try that did so gave 3,974 beats in all
three runs). Table 1 gives the counts at the switches where they part.

.. table:: Table 1. Receive beats and mac_clk edges at the settled switches

   ======  ==========  ===========  ===============  ===============  ===============
   Switch  To          Settled, ns  Zero delay       Fast delays      Slow delays
   ======  ==========  ===========  ===============  ===============  ===============
   3       clk_lo      1,072.710    545 in 594       545 in 594       545 in 594
   4       clk_hi      1,382.710    732 in 809       731 in 808       731 in 807
   5       clk_lo      1,722.710    1,010 in 1,123   1,010 in 1,123   1,009 in 1,122
   11      clk_lo      3,812.710    2,538 in 2,816   2,538 in 2,816   2,537 in 2,814
   15      clk_lo      5,172.710    3,499 in 3,874   3,499 in 3,874   3,496 in 3,871
   end                 run end      3,781 in 4,185   3,781 in 4,185   3,779 in 4,182
   ======  ==========  ===========  ===============  ===============  ===============

The beat lists of the three runs agree beat by beat: every one of the 3,779
beats of the slow run is, in the same order, the beat of the other two runs
with the same mac_clk edge, last flag and data. The slow run simply makes
three mac_clk edges fewer in the same time. With the slow delays the select
at the mux changes about 0.35 ns later than at zero delay, and at three of
the sixteen switches that moves the hand-over past one more source edge, so
that switch gives one edge less. The stimulus is drawn at each falling edge of
mac_clk, so the slow run offers the same beats one edge later, and the two
beats that it lacks are those that the other runs accepted at edges 4,183 and
4,184, after its window had closed. No beat was lost. Where the zero-delay
and fast counts differ by one edge at switches to clk_hi, the edge lies within
a clock latency of the settle time and is counted later in the fast run.

2 Timed testbench run
=====================

``make switch-traffic`` runs the clock_switch run of the testbench on the
routed netlist with these delays at both corners. That run switches the core
clock six times, three times each way, at different phases of the CONTROL
write against both sources, under traffic from the fabric, the emulator and
the feedthrough, and its checks are those of every testbench run: each
transmitted frame against the packet that the emulator handed or the
response that the model predicts, per-QP PSN order, each delivery to the
emulator, credits and pages, and the feedthrough beat by beat. The timed
build (TIMED) changes three things in the testbench:

- The feedthrough output is judged at the next rising edge of clk_hi at the
  port, as a receiving register would take it, and not at the falling edge.
  Its output budget lets it settle up to 0.5 ns after the mean clock arrival,
  which is later than the falling edge with the slow delays.
- The resets are released in the power-up order of the integration notes
  (Section 4.2): presetn first, then the others after four mac_clk edges.
  The testbench otherwise releases all four together, which the two-state
  simulator accepts, but in the netlist the registers start unknown, and
  rst_core_n acts only while clk_core runs. A first run with the resets
  released together gave mac_tx_tvalid, emu_tx_valid and apb_pready unknown
  after the release.
- Outside their resets, mac_tx_tvalid, mac_rx_tready, emu_tx_valid,
  emu_rx_credit, apb_pready and apb_pslverr must be known at every falling
  edge of their clocks, and so must mac_tx_tkeep, mac_tx_tlast, the kept
  bytes of mac_tx_tdata, emu_tx_data and a read's apb_prdata whenever their
  valid is high. dma_out_valid and dma_out_data are compared with known
  values, so an unknown fails that check.

The report counts the transmit beats taken, the frames checked, the
feedthrough cycles checked and the mac_clk cycles of the unknown check, and
fails on any testbench error, a missing count, a count of zero or fewer than
three switches each way. Table 2 gives the result.

.. table:: Table 2. Timed testbench run across the switches, route_12

   ======  ======  ======  =========  =========  ======  ========  ===========  =======
   Corner  Delays  Result  To clk_lo  To clk_hi  Frames  Tx beats  Feedthrough  Unknown
                                                                   cycles       cycles
   ======  ======  ======  =========  =========  ======  ========  ===========  =======
   slow    max     pass    3          3          210     966       28,055       22,552
   fast    min     pass    3          3          210     966       28,055       22,555
   ======  ======  ======  =========  =========  ======  ========  ===========  =======

Both corners ended in BENCH PASS with no error. The switches took 5.2 to
6.4 ns to clk_lo and 7.8 to 8.8 ns to clk_hi with the slow delays, and 4.7
to 5.1 ns and 7.7 ns with the fast ones, from the CONTROL write to the first
edge of the new clock at mac_clk. The testbench's own pulse check at mac_clk
found the narrowest high and low pulses 511 and 478 ps (slow) and 506 and
487 ps (fast). The simulator matched all 108,941 cells of the netlist with
timing in the delay file and applied all but one of its 338,936 wire delays,
and clamped 111 negative minimum delays to zero in the fast set. The run was
made twice, on the testbench of this commit and on an earlier state of it
whose timed build was the same, with the same figures. The slow corner took
205 and 227 s and the fast 128 and 185 s, the second time beside a sign-off
run.

3 Bad inputs
============

``make switch-traffic-case`` writes two copies of the slow delays with
tests/cases/switch_traffic_late_gen.py, each with the wire into one valid
output 700 ps later, and runs the slow corner on each with the testbench
ending at its tenth error. Both runs must fail with the errors of Table 3.

.. table:: Table 3. Bad inputs of the timed run

   ==============  ====================================  ===============================================
   Port            Effect                                First errors
   ==============  ====================================  ===============================================
   dma_out_valid   each valid bit reaches the port       dma_out_valid 1 in cycle 310, expected 0, and
                   after the next clk_hi edge            the same one cycle later each time
   mac_tx_tvalid   each valid reaches the port after     mac_tx_tvalid fell while a beat was held, and a
                   the falling edge at which the         transmitted frame of 30 bytes is not RoCEv2
                   testbench takes a beat in FUNC_HI
   ==============  ====================================  ===============================================

A one-cycle slip of a valid is a beat dropped in one cycle and repeated in
the next, so the two runs show the check failing on a dropped or repeated
beat at each output.

4 Not checked
=============

The run uses one phase seed of the sources, that of the clock_switch run. The
receive port is judged by the testbench's delivery checks, not beat by beat
at the port. Timing checks are off in the timed simulation, as in
``make clock-switch-report``, so setup and hold are left to the timer. The
unknown check of the emulator link and the APB is not counted in the report,
only that of the MAC port. The switch testbench itself still counts receive
beats without comparing them, and the trace of Section 1 was made by hand
with +trace_beats.
