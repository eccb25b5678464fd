==============================================================
signoff_8   whole sign-off run on route_12
==============================================================

1 Run
=====

``make signoff`` with ``SIGNOFF_ARGS="--record --release"`` on a clean clone
of commit 34228e6, with the lock folder beside the clone and 8 threads for
the flow, from 06:37. It built route_12 from synthesis to GDS, the hand-off
views and the project's checks, all of which passed, and then the sign-off
command refused the two flags together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``signoff run signoff/tsa.toml -j 4 --record`` then ran on the same clone and
build, from 07:44 to 10:23. runs/signoff.csv holds the figures that it
recorded. No release run followed (Section 6).

2 Verdict
=========

The last line of the run::

    SIGNOFF PASS tsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Table 1 lists every check that judged something.

.. table:: Table 1. Checks of signoff_8

   ============  ======  ========  ====================================================
   Check         Result  Items     Main figure
   ============  ======  ========  ====================================================
   lock          pass    2 of 2
   design        pass    14 of 14
   bench         pass    18 of 18
   coverage      pass    5 of 5    lines 99.5%, branches 99.0%
   mutants       pass    2 of 2    86.7% of 30, control 85% of 20
   gatesim       pass    22 of 22
   size          pass    2 of 2    87,430 synthesized cells
   equiv         pass    6 of 6
   rtl           pass    7 of 7
   structure     pass    7 of 7
   crossings     pass    14 of 14  4,247 crossings
   placement     pass    4 of 4    109,287 placed cells
   macros        pass    19 of 19
   grid          pass    7 of 7
   routing       pass    6 of 6    0 violations
   power         pass    7 of 7    96.6 mW on the workload (estimate)
   ir            pass    2 of 2    1.77%, 12.4 mV
   drc           pass    3 of 3    0 violations
   lvs           pass    7 of 7
   corners       pass    14 of 14
   parasitics    pass    3 of 3
   slack         pass    63 of 63  setup +45.7 ps, hold +8.4 ps (worst of all)
   clocks        pass    36 of 36  clock skew 51.5 ps, port skew 13.3 ps
   electrical    pass    19 of 19
   sdc           pass    33 of 33
   constrained   pass    26 of 26
   exceptions    pass    3 of 3    36 exceptions, each with its reason
   goals         pass    9 of 9    die 56,308 um2
   ============  ======  ========  ====================================================

Slack at every corner of every mode, worst over all path groups, in ps:

.. table:: Table 2. Worst slack of signoff_8

   =======  ============  ============  ============  =========  =========  =========
   Mode     Setup SS      Setup TT      Setup FF      Hold SS    Hold TT    Hold FF
   =======  ============  ============  ============  =========  =========  =========
   FUNC_HI  +45.7         +197.5        +257.8        +23.6      +13.7      +8.4
   FUNC_LO  +108.9        +206.6        +257.8        +23.6      +13.7      +8.4
   SHIFT    +701.1        +778.9        +823.8        +23.6      +13.7      +8.4
   =======  ============  ============  ============  =========  =========  =========

FUNC_LO's worst setup path is now the DMA input budget into the feedthrough
(dma_in_data[200] to u_feedthrough.first_data[200] on clk_hi, the path of
integration notes Section 3.6). The scan link from a lockup latch to a
feedthrough register's SI, which gave +6.9 ps in signoff_7, is bounded as a
crossing. FUNC_HI's worst setup path runs from u_engine.u_qp_unit.select_lead_pick_q[7] (QN) to u_engine.u_qp_unit.walk_limit[23] (D), inside the QP unit.

Sign-off's SHIFT session timed 25,424 SI pins at SS and 25,424 at FF, the
25,424 scan flops, and the D pins of 92 latches, the 92 lockup latches
(timing/SHIFT, sta.tsv, setup and hold rows).

3 The project's checks in the run
=================================

Table 3 gives the project's checks that ``make signoff`` ran before the
sign-off command, as the run printed them. Each passed.

.. table:: Table 3. Project checks of the run

   ==========================  ======  ===============================================================
   Check                       Result  Detail
   ==========================  ======  ===============================================================
   timing-final                pass    every mode and corner met with 5 ps of margin: setup +33.0 ps
                                       (FUNC_HI, SS), +100.8 (FUNC_LO, SS), hold +5.6 (SHIFT, FF);
                                       spread core 36.4, clk_emu 6.3, SHIFT 42.3 (SS), 52.9 (FF);
                                       latest register 415.4 ps in SHIFT, 314.9 ps in FUNC_HI
   check-final                 pass    outline 272.970 x 206.280 um, 52.12% at the floorplan, 16
                                       chains of 1,589, SLVT 7.5%, layers, macros, pins
   check-floorplan-case        pass
   scan-shift, its case        pass    16 chains of 1,589 shifted clean
   reset-xcheck, its case      pass
   mux-switch, its case        pass    narrowest pulse 500 ps, switch within 4.69 clk_lo periods
   sync-check, its case        pass
   clock-switch-report         pass    narrowest pulse 472.1 ps at the root and 459.1 ps at mac_clk
                                       (timer bounds, FUNC_HI slow), gating checks met
   clock-switch-report-case    pass
   handoff-check               pass    LEF, constraints (0 open endpoints but mac_clk, 25,424 SI and
                                       92 lockup D pins timed in SHIFT) and models (every figure
                                       within 4.7 ps)
   handoff-sdc-case            pass    513 open endpoints without the DMA output delays
   handoff-shift-case          pass    18,787 open endpoints with scan_en held at the port
   clock-pairs, its case       pass    every asynchronous pair bounded, flow and modes in agreement
   cell-kinds                  pass    109,287 placed standard cells, 87,430 synthesized
   ==========================  ======  ===============================================================

4 Excerpts
==========

Drop, from the ir check::

    Worstcase IR drop: 1.24e-02 V
    Percentage drop  : 1.77 %

Mutants, from the mutants check: 26 of 30 caught over all modules (86.7%,
1 more proved equivalent) and 17 of 20 in control logic (85%). The survivors
over all modules are 3 (resp_cnp_room stuck at 1), 5 (Gray write pointer bit
5 inverted under the link reset), 9 (one synchronizer stage on the falling
edge) and 12 (a term of the switch status), as in signoff_7, since the RTL
is the same. The new cases for 3 and 5 pass on their mutants, which change
no port output (verification plan, Section 19). Survivor 9 is caught by
``make sync-check``.

5 Against signoff_7
===================

.. table:: Table 4. signoff_7 and signoff_8

   =============================  ====================  ====================
   Figure                         signoff_7 (route_11)  signoff_8 (route_12)
   =============================  ====================  ====================
   Setup, SS, worst of all        +6.9 ps               +45.7 ps
   Setup, FUNC_HI, SS             +27.2 ps              +45.7 ps
   Hold, worst of all             +7.7 ps               +8.4 ps
   Clock skew                     59.5 ps               51.5 ps
   Port skew                      23.2 ps               13.3 ps
   Placed standard cells          107,588               109,287
   Mutants, all modules           26 of 30              26 of 30
   Drop, worse rail               1.77%                 1.77%
   Power on the workload          96.0 mW               96.6 mW
   Exceptions                     32                    36
   Verdict                        SIGNOFF PASS          SIGNOFF PASS
   =============================  ====================  ====================

6 Not checked
=============

Checks with nothing to judge: frozen, antenna, rebuilt, levels, faults, record. The timing views carry no derate and rest on typical-only SRAM views.
The drop and power figures rest on typical-only SRAM views and the stated
macro power, so they are estimates. The release bars were not applied: the
sign-off command runs them only in a whole run of their own, against a
committed record, and that run did not fit after this one.
