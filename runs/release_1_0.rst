==============================================================
release_1_0   release run of tsa 1.0
==============================================================

Release 1.0 of tsa is the design of commit f46a545: the RTL of 4e2db36 and
the constraints, flow, checks and testbench of f46a545, which built route_12.
The release commit is the commit that adds this record. It changes only
documents, so its design inputs (rtl/, constraints/, flow/, scripts/,
tools/, signoff/, tb/, tests/, design.json and the Makefile) are exactly
those of f46a545, and it carries the tag v1.0.

1 Run
=====

The release run was ``make THREADS=8 signoff SIGNOFF_ARGS=--release`` on a
clean clone of f46a545, with the lock folder beside the clone and build/ a
link to a new, empty folder, from 16:22 to 20:06. It built the design from
synthesis to GDS by 16:34, then the hand-off views, and ran the 19 project
checks by 17:09. ``signoff run signoff/tsa.toml -j 4 --release`` then took
2 h 57 min, of which the slow-corner SHIFT constraint audit ran the last hour
and more on one thread. The release bars fail an item that is open, and the
run compared its figures with the record of signoff_8 in runs/signoff.csv.

The pending list holds one row, placed_cells, whose key is the project's
own and names no item of a sign-off check. The sign-off command's size
check holds the synthesized netlist, and it passes. Before the build, the
same clone ran ``signoff run signoff/tsa.toml --release`` with an output
folder of its own: its lock check passed with the row in place and nothing
refused it, and the checks that need a layout failed for want of one, as
they must. The whole run was therefore made with --release, and the row
stays open.

2 Verdict
=========

The last line of the run::

    SIGNOFF PASS tsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run's last lines::

    PASS  exceptions   3 of 3 items passed, 10588 s
    PASS  constrained  26 of 26 items passed, 10589 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_core_n, rst_emu_n, rst_ft_n
    PASS  clocks       36 of 36 items passed, 10589 s
    PASS  sdc          33 of 33 items passed, 10591 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s

Its report marks the run as a release. Table 1 lists every check that judged
something.

.. table:: Table 1. Checks of the release run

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
   record        pass    22 of 22  every figure as recorded by signoff_8
   ============  ======  ========  ====================================================

The record check found each of the 20 figures of runs/signoff.csv equal to
its recorded value, no figure missing and none unrecorded, so no figure moved
at all. Slack per mode and corner, in ps, is that of signoff_8:

.. table:: Table 1a. Worst slack of the release run

   =======  ============  ============  ============  =========  =========  =========
   Mode     Setup SS      Setup TT      Setup FF      Hold SS    Hold TT    Hold FF
   =======  ============  ============  ============  =========  =========  =========
   FUNC_HI  +45.7         +197.5        +257.8        +23.6      +13.7      +8.4
   FUNC_LO  +108.9        +206.6        +257.8        +23.6      +13.7      +8.4
   SHIFT    +701.1        +778.9        +823.8        +23.6      +13.7      +8.4
   =======  ============  ============  ============  =========  =========  =========

3 Layout
========

The build is route_12 again. Its cell counts by kind, area, utilization and
global-route result are those recorded for route_12 (Table 2), and its slack
in every mode and corner equals that of signoff_8 in the hand-off check (setup +45.722 ps in FUNC_HI at the slow corner, hold +8.424
ps in FUNC_HI at the fast corner, as recorded by signoff_8). The build folder of route_12 no longer
exists, so its files could not be compared byte for byte. The record check
compared every figure that signoff_8 recorded (Section 2). The checksums of
the release build's files are given here, so that a later build can be
compared with them.

.. table:: Table 2. The release build against route_12

   ===============================  ===========  ==================
   Figure                           route_12     Release build
   ===============================  ===========  ==================
   Placed standard cells            109,287      109,287
   Hold buffers                     8,807        8,807
   Repair buffers and clones        8,275        8,275
   Port buffers                     1,863        1,863
   Clock tree buffers               1,051        1,051
   Scan lockup latches              92           92
   Cell area, um2                   32,397       32,397
   Utilization                      60%          60%
   Global route, edges over         1            1
   Router violations                0            0
   ===============================  ===========  ==================

.. table:: Table 3. Checksums of the release build

   ===============================  ==================================
   File                             MD5
   ===============================  ==================================
   6_final.v                        dfbe71b4b7035197487317ae20566028
   6_final.def                      7387df62693bbbe4da0f9b0c28ace218
   6_final.spef, less its DATE      6535389f59b5267c7642b9f46881337d
   6_final.gds                      ea31c90eb72ffff4c0daaed711d02d3e
   ===============================  ==================================

4 Project checks
================

All 19 project checks of ``make signoff`` passed, each failing case
included: timing-final, check-final, check-floorplan-case, scan-shift and
its case, reset-xcheck and its case, mux-switch and its case, sync-check and
its case, clock-switch-report and its case, handoff-check, handoff-sdc-case,
handoff-shift-case, clock-pairs and its case, and cell-kinds. Their figures
are those of route_12 (runs/signoff_8.rst, Table 3).

5 Hand-off views
================

``make handoff`` wrote the views of Table 4, and ``make handoff-check`` read
each back.

.. table:: Table 4. Hand-off views and their read-back

   =========================  =========================================================
   View                       Read-back result
   =========================  =========================================================
   tsa.lef                    die 272.970 x 206.280 um as in the DEF, 2,005 signal pins
                              in both, M1 to M7 obstructed over the whole die, 20 M8
                              obstructions and 13 M9 pins for the 20 and 13 power
                              stripes of the DEF
   tsa_MODE_CORNER.sdc (6)    in each mode and corner the same setup and hold slack as
                              the mode SDC to 1 ps (FUNC_HI slow +45.722 and +23.649
                              ps, fast +257.839 and +8.424 ps), no unconstrained
                              endpoint but mac_clk, and in SHIFT 25,424 of 25,424 SI
                              pins and 92 lockup D pins timed
   tsa_MODE_CORNER.lib (6)    1,010 inputs with setup, 990 with hold (1,011 and 1,007 in
                              SHIFT) and 984 outputs with arcs; every figure probed
                              lies within 4.7 ps of the routed block (FUNC_HI slow
                              mac_rx_tdata[0] setup, -56.2 against -51.4 ps)
   tsa.gds, tsa.v, tsa.spef   copies of the routed GDS, netlist and parasitics
   =========================  =========================================================

6 Notes of the run
==================

Each note that the run printed says what a check left out or estimated.
Table 5 gives each note with what it leaves out, in plain words.

.. table:: Table 5. Notes of the release run and what they leave out

   ============  ========================================  ======================================================================
   Check         Note                                      Left out
   ============  ========================================  ======================================================================
   structure     latches that are listed: 92               The 92 scan lockup latches are allowed by name, and the check judges
                                                           nothing else of them. Their timing is in the SHIFT audit.
   structure     unread inputs that are listed: 3          apb_pprot, three bits, is allowed as unread, because the APB completer
                                                           serves every access alike.
   crossings     crossings inside fakeregfile_64x64 are    The write-to-read crossing inside the two bridge register files is not
                 not seen                                  analysed. It rests on the Gray-coded pointers around them and on the
                                                           testbench.
   crossings     mode SHIFT was not searched               No crossing is searched in SHIFT, where every register runs on
                                                           scan_clk.
   crossings     an input timed against a clock is taken   A port with an input delay is not treated as a crossing unless the
                 as synchronous                            configuration names it.
   crossings     listed with a reason, and not verified:   The crossings of the class other are accepted on their written reason
                 other/*                                   and not proved.
   crossings     structure only                            Gray coding, pulse widths and data stability at the crossings are left
                                                           to the testbench and to make sync-check.
   lvs           black boxes taken as their LEF pins       The four SRAM kinds have no layout, so their insides are not compared.
   lvs           no LVS deck, no device extracted          Only the connectivity of the metal and vias to the cells' pins is
                                                           traced. No transistor is extracted or compared.
   coverage      38 points in constant code are not        Code that constants switch off is left out of the coverage figures.
                 counted
   coverage      2 of 1,587 points left out in             A branch for records shorter than the 54 header bytes, which the
                 tsa_reissue                               length check never delivers.
   coverage      2 of 1,587 points left out in             The wait arm of STATE_READ, which the registered read valid makes
                 tsa_regs_core                             unreachable.
   power         activity from a run without cell delays   Glitch power is not in the 96.6 mW.
   power         SRAM power only as Liberty and the        The macros' power, and so the total and the IR drop, are estimates.
                 configuration state
   electrical    neither Liberty nor the SDC limits        No fanout limit is judged. Slew and capacitance are.
                 fanout
   corners       one set of RC rules serves both corners   The slow and fast corners differ in cells only, not in wire resistance
                                                           and capacitance.
   slack         paths at the SRAMs are estimates          Paths that touch the four SRAM kinds use typical-only timing views at
                                                           every corner.
   equiv, rtl    compared only with scan_en = 0,           The scan paths are not compared. They are checked by make scan-shift.
                 scan_mode = 0
   equiv, rtl    outputs not compared: scan_out[15:0]      The 16 scan outputs are left out of the comparison.
   rtl           60 of 79,654 compare points rest on       The 60 partial registers of the receive ICRC
                 20,000 random cycles                      (u_rx_parser.u_icrc.partial) are not proved equal, only simulated.
   ir            static, with ideal supplies at the bump   No dynamic drop and no package or bump resistance.
                 points
   drc           black boxes taken as their LEF pins       The SRAMs' layout is not checked.
   drc           the deck ran on 118 of the die's 588      Four fifths of the die are not checked by the deck. The router
                 windows                                   reported no violation over the whole die.
   drc           85,535 markers in 16 rules that stock     These rules are not judged.
                 blocks break too
   mutants       survivors 3, 5, 9 and 12 (all modules)    3 and 5 change no port output (verification plan, Section 19), 9 is
                                                           caught by make sync-check, and 12 differs only when presetn is
                                                           asserted for less than one clk_hi cycle (Section 17).
   mutants       survivors 95, 107 and 108 (control        Three of 20 control mutants are not caught, within the bar of 85%.
                 logic)                                    They were not traced for this record.
   constrained   timed by set_max_delay alone: the four    presetn, rst_core_n, rst_emu_n and rst_ft_n have no port budget in the
                 reset inputs                              specification's limits, and are bounded by a maximum delay only.
   ============  ========================================  ======================================================================

7 Figures of the release
========================

Table 6 gives the figures of the README's Table 1 as the release run
measured them. The release run's project checks measured the figures that
the sign-off command does not.

.. table:: Table 6. Targets and the release figures

   ==========================  =====================  ==================================  ===========================
   Target                      Specification          Release 1.0                         Check of the release run
   ==========================  =====================  ==================================  ===========================
   Receive beats a cycle       at least 1.0           1.000 (HI and LO)                   bench (workload)
   Transmit beats a cycle      at least 1.0           1.000 (HI and LO)                   bench (workload)
   Cycles a received packet    at most 3.0            3.000 (HI and LO)                   bench (workload)
   Last request beat to ACK    at most 13 cycles      13                                  bench (workload)
   Setup at SS, every mode     0 ps                   FUNC_HI +45.7, FUNC_LO +108.9,      slack
                                                      SHIFT +701.1 ps
   Hold at SS, TT and FF       0 ps                   +23.6, +13.7 and +8.4 ps            slack
   Insertion delay             at most 350 ps         core and feedthrough 278.4 to       timing-final
                                                      314.9 from clk_hi, 276.8 to 313.2
                                                      from clk_lo (SS)
   Skew per domain and mode    at most 80 ps          core 36.4, clk_emu 6.3, pclk 4.1,   timing-final; clocks
                                                      SHIFT 42.3 (SS) and 52.9 (FF);
                                                      clock skew 51.5, port skew 13.3 ps
   Outline and utilization     52%, about 4:3         die 272.970 x 206.280 um, 52.12%    goals; check-final
                                                      at the floorplan
   SLVT share                  at most 32% of cells   7.5% (8,188 of 109,287)             check-final
   Routing layers              M1 to M7, M8 and M9    signals M2 to M7, mesh on M8 and    check-final; routing
                               for power              M9, no router violation
   Scan                        16 chains              16 chains of 1,589, every bit       scan-shift
                                                      shifted through
   Clock switch                no pulse under 450 ps  472.1 ps at the root, 459.1 at      clock-switch-report
                               within 8 clk_lo        mac_clk (timer), switch within
                               periods                4.70 clk_lo periods
   Static IR drop              3% per rail            1.77% (12.4 mV)                     ir
   Cells                       about 50,000 planned,  109,287 placed, 87,430              placement; size; cell-kinds
                               ceiling 100,000        synthesized
   ==========================  =====================  ==================================  ===========================

8 Beside the release
====================

Two pieces of work were done beside the release run, in another checkout and
build folder, and land in the commits after the release commit. Neither
changes the design.

- The two receive beats by which the switch testbench's counts differed
  between the corners were traced, and a timed run of the full testbench
  across six switches was added (runs/switch_traffic_1.rst). The slow run's
  3,779 beats are the first 3,779 beats of the other runs at the same mac_clk
  edges. The slow delays give three mac_clk edges fewer in the same time, and
  no beat is lost. ``make switch-traffic`` runs the clock_switch run on the
  routed netlist with the routed delays at both corners. It passed at both,
  with 210 transmitted frames, 966 transmit beats and 28,055 feedthrough
  cycles checked and no unknown output after reset, and it fails when a valid
  output reaches its port one cycle late.
- The 37 synthesis warnings of f46a545 are answered in the plan (Section
  13.1). The two reads that could pass the end of an array have testbench
  checks bound into their units (verification plan, Section 20). Over the
  eleven testbench runs they judged 18,611 and 43 used reads, none outside
  the array, and they fail on RTL copies that let the index run on. The
  clock select reaches the core clock mux only through three or more
  falling-edge stages, so the race that the warning describes cannot occur.
  The integration notes now require scan_mode to change only with scan_clk
  stopped and the resets low (Section 3.5).

9 Open items
============

- The placed design holds 109,287 standard cells, over the specification's
  ceiling of 100,000 and twice the planned 50,000: 87,430 synthesized, of
  them 11,538 inverters on register outputs, and 8,807 hold buffers, 8,275
  repair buffers and clones, 1,863 port buffers and 1,051 clock tree buffers
  added by the layout. The row placed_cells of signoff/pending stays open,
  and no sign-off check measures the placed count against the ceiling.
- Global route ends with one edge over capacity, and detailed routing then
  ends with no violation.
- READ responses from the emulator take up to 46% longer while the block
  delivers long packets, and one GRANT flit is sent for each page freed on
  its own (design review GR-03 and GR-04). Three limitations of the link and
  the response queue are stated for the integrator (LR-05, LR-11, LR-12).
- The timing views carry no derate and rest on the SRAMs' typical views. In
  FUNC_HI and FUNC_LO at the slow corner their figures lie 4.3 to 4.7 ps from
  the routed block, within the check's 5 ps, for a cause not found.
- The routed clock path takes up to 40.9 ps of the low phase of clk_hi at
  mac_clk, so the chip must give clk_hi a low phase of at least 490.9 ps
  (clock switch notes, Section 4).
- The notes of Table 5 stand: DRC on a fifth of the die by the deck, 60
  compare points of the receive ICRC on random cycles, no crossing seen inside
  the register files, LVS without devices, activity without cell delays, one
  set of RC rules and typical-only SRAM views.
- Under an assertion of presetn shorter than one clk_hi cycle, both mux
  enables can be high together for about a clk_hi cycle (verification plan,
  Section 17). The specification requires presetn low for at least 20 ns.
