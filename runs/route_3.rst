==============================================================
route_3   clock entry buffers, hold delay cells, port buffers
==============================================================

1 Cause and fix
===============

route_2 missed the insertion budget from clk_lo (371.0 ps) and left 136
ports without a buffer. Three changes went into route_3, on the same RTL:

- A BUFx16f beside the clk_hi and clk_lo pins drives the wire to the mux at
  the core's centre (``flow/cts.tcl``).
- Hold repair from the tree on may use the kit's delay cells HB1 to HB4,
  which the platform's dont-use pattern bars, so that a short scan path gets
  one cell in place of a chain of buffers.
- ``buffer_ports`` after global placement puts a buffer at every switching
  port.

2 Results
=========

Table 1 compares the two routed databases, one mode and one corner a
session, after the ECO passes.

.. table:: Table 1. route_2 and route_3, ps

   ========================================  ================  ================
   Figure                                    route_2           route_3
   ========================================  ================  ================
   FUNC_HI setup, slow                       +30.4             +16.3
   FUNC_LO setup, slow                       +84.3             +66.4
   Hold, fast, FUNC and SHIFT                +8.5              +11.2, +6.4
   Core insertion from clk_hi, slow          276.6 to 344.3    285.6 to 331.4
   Core insertion from clk_lo, slow          303.3 to 371.0    299.7 to 345.5
   Core and feedthrough spread, slow         67.7              46.3
   SHIFT spread, slow and fast               67.7, 69.1        58.0, 43.3
   Standard cells, hold cells among them     117,741, 24,818   116,442, 21,671
   SLVT share                                5.0%              4.6%
   ========================================  ================  ================

Every domain now meets the insertion budget and 80 ps of spread in every
mode and at both corners. The delay cells took 3,147 cells out of the hold
repair; most of the rest still end on scan inputs, where neighbouring flops
on different branches of the tree differ by up to 45 ps.

3 Sign-off
==========

The whole sign-off run on this database (signoff_3, recorded in
runs/signoff.csv) took 2 h 22 min, most of it in the audit of exceptions and
constraints. Its verdict::

    SIGNOFF FAIL tsa (not signed off): 25 passed; failed: ir, electrical;
    open: mutants

Setup slack at SS was +29.2 ps (FUNC_HI), +82.4 ps (FUNC_LO) and +642.6 ps
(SHIFT); hold was at least +26.9 ps at SS, +16.9 ps at TT and +10.7 ps at FF.
Clock skew read 55.0 ps, port skew 40.8 ps and clock slew 27.5 ps. The drop
and slew failures are in route_4.rst.

4 Open
======

The scan chains are stitched by location before the tree exists, so a chain
passes between branches of the tree often, and its hold repair costs about
20,000 cells. The design holds 116,442 standard cells against the planned
50,000.
