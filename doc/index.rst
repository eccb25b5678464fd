==============================================================
tsa documents
==============================================================

The tsa block is a RoCEv2 transport speed adapter for one 200GbE port, built
in the ASAP7 PDK at a 1.0 GHz core clock. Table 1 lists its documents.

.. table:: Table 1. Documents

   =======================  ===================  ===================================================
   Document                 File                 Contents
   =======================  ===================  ===================================================
   Plan                     plan.rst             the specification: sizes, budgets and margins,
                                                 clocks, resets, crossings, units, memories and the
                                                 floorplan
   Interface specification  interface.rst        ports, registers, link flits and the behaviour seen
                                                 at them, fully enough to verify from
   Integration notes        integration.rst      clocks, resets, link start, power feed, pins,
                                                 hand-off views, scan and what the chip must meet
   Verification             verification.rst     testbench, reference model, runs and coverage
   Clock switch             clock_switch.rst     pulse widths, gating checks and switch times of
                                                 the core clock mux with the routed delays
   Protocol models          protocol_models.rst  the message and pipeline models, what they check
                                                 and what they leave out
   Design review            design_review.rst    findings on the plan, their fixes and the tests
                                                 that cover them
   =======================  ===================  ===================================================
