==============================================================
cts_trial_1   trial clock tree against the insertion budget
==============================================================

1 Cause
=======

The trial tree on the placed netlist (``flow/cts_trial.tcl``, SLVT buffers,
skew bound 60 ps, slow corner with 5% OCV) missed the 350 ps insertion budget
of the plan, Section 4.3. The insertion is read in each functional mode on the
trial database by ``flow/timing.tcl``, as the latest arrival at every
rising-edge register from the clock pin, macros apart. The tree below the mux
was inside its 250 ps share, and the pin-to-root part was not::

    clk_hi (in)                                  21.1    21.1
    clkbuf_0_clk_hi/Y (BUFx24_ASAP7_75t_SL)      48.6    69.7
    u_clocks.u_core_mux.u_cell/Y (AO222x2_SL)    83.3   153.0   29.4 fF, slew 165 ps
    clkbuf_0_mac_clk/Y (BUFx16f_ASAP7_75t_SL)    36.1   189.1

The AO222 at the core centre drove the tree's root buffer and, on the same
net, the ``mac_clk`` port on the west edge, 130 um away. A second try with
BUFx24 roots and smaller sink clusters came out 13 ps later, so the cell
choice was not the cause.

2 Fix
=====

Before the tree is built, the trial script puts a ``BUFx4f_ASAP7_75t_SL``
beside the mux that drives ``mac_clk`` alone, so the mux output carries one
pin. On the last netlist the pin-to-root delay is 81 to 94 ps from clk_hi
and 92 to 107 ps from clk_lo, and the tree below the root takes 162 to
224 ps.

Table 1 gives the insertion at the slow corner, with OCV, over the core
registers (FUNC_LO) and the registers of the core and the feedthrough
together (FUNC_HI). The first row was read on an earlier placement, the next
two on one placement, and the last on the netlist of the final run.

.. table:: Table 1. Trial tree insertion, ps

   ========================  ==============  ==============  ======
   Tree                      FUNC_HI         FUNC_LO         spread
   ========================  ==============  ==============  ======
   stock buffers             357.3 to 387.1  not read        29.8
   BUFx24, clusters of 30    367.4 to 400.1  381.5 to 414.2  32.7
   mac_clk driver            270.2 to 296.7  288.9 to 315.4  26.5
   mac_clk driver, final     284.4 to 318.4  297.3 to 331.3  34.0
   later RTL                 265.9 to 293.1  287.6 to 314.8  27.3
   latest RTL                286.9 to 316.0  299.0 to 328.1  29.1
   ========================  ==============  ==============  ======

The budget is 350 ps from the clock pin and 80 ps of spread. The netlist of
70,662 cells meets them with 18.7 ps (from clk_lo) and 46 ps to spare, over
20,343 registers in FUNC_HI (19,313 of the core, 1,030 of the feedthrough).
The later RTL of 73,917 cells, with the same scripts, gives 265.9 to 293.1 ps
and 287.6 to 314.8 ps, and the latest of 74,824 cells 286.9 to 316.0 ps and
299.0 to 328.1 ps, with 80 to 93 ps and 91 to 106 ps from pin to root and 165
to 223 ps of tree, over 20,729 registers in FUNC_HI.

3 Open
======

The ``mac_clk`` driver stands only in the trial script. The clock tree stage
must place it too, and take ``mac_clk`` from a leaf balanced to the registers'
mean arrival, which this trial does not. The pin-to-root part from clk_lo is 7 ps
over its 100 ps share, covered by the tree's margin. The trial makes no
repair: after it, setup reads -53.0 ps in FUNC_HI and hold -63.9 ps (-172.3
ps and -70.0 ps on the latest RTL), which the clock tree stage's repair has to
close. Macro clock pins are not taken early
here, and the scripted H-tree of the plan's Table 6 is not built; the stock tree builder
met the budget without them. Latencies come from placement estimates of the
wires, not from routed parasitics.
