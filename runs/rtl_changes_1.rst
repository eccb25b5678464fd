==============================================================
RTL changes after the freeze at 09aae74
==============================================================

The RTL was frozen at 09aae74 with the outline of README Table 2. Three
changes followed, each for a failing testbench run or a review case. Table 1
lists them with the run that failed before the change and passes after it.
The outline stayed as frozen, and the synthesized netlist moved the
utilization at the floorplan from 52.00% to 52.12% (route_10).

.. table:: Table 1. Changes after the freeze

   ========  ===================================  ======================================  ==================
   Commit    Change                               Reason                                  Run that covers it
   ========  ===================================  ======================================  ==================
   5ae4ae5   Transmit page grants by class on     +test=deadlock failed: two adapters     +test=deadlock
             the emulator link (GRANT and         that fill their transmit halves while   passes
             RESUME flits, request pool 54 and    each holds ACKs behind an outstanding
             response pool 10 pages), taken by    READ wait for each other (design
             the packet's pages                   review SR-04)
   887d43e   A timer event waits while a sent     +test=timer_window failed at two of 27  +test=tx_windows
             event is in the QP unit's done       offsets: a replay was sent a fifth      passes at every
             queue                                time with a charge (design review,      offset
                                                  Section 5, window a)
   4ac83c4   Numbered grant epochs replace the    Review case GR-01: a joint reset        +test=deadlock,
             count of owed RESUMEs                restarted the grants twice and gave     joint reset in
                                                  the emulator 108 and 20 pages of        six variants
                                                  credit
   ========  ===================================  ======================================  ==================

Synthesis gave 87,317 cells at 09aae74, 87,134 with the page grants and the
QP unit fix, and 87,441 with the grant epochs (route_10).

Each change was specified first (interface specification, Sections 4.4 and
5.1), the grant scheme was checked in the Murphi link model with two adapters
and with core, link and joint resets (protocol models, Section 7), and the
testbench cases were written from the specification, apart from the RTL. The page
grants had a review of their own (design review, Table 5), whose findings
GR-01 and GR-02 led to the third change, while GR-03 and GR-04 stay open.
