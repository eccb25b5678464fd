==============================================================
synth_1   cell counts at synthesis and placement
==============================================================

1 Cause
=======

The plan estimates 44,700 cells of logic and 53,700 to 56,700 placed
cells at 16 QP cache entries (Section 8, Table 10), and the first synthesis
and placement set the sizing parameter. The counts below were taken from the full RTL at
``QP_CACHE_ENTRIES`` = 16, synthesized at the slow corner with register names
kept (``make synth``, 6 threads, 45 seconds).

2 Results
=========

Table 1 gives the counts of the first synthesis of the full RTL, of the
netlist of run ``place_1f`` and of the latest RTL of the day (run
``place_1h``), whose units had been revised in between.

.. table:: Table 1. Cells at synthesis and placement

   ===================================  ========  ========  ========
   Figure                               first     1f        latest
   ===================================  ========  ========  ========
   synthesized cells                    73,773    70,662    74,824
   of them registers                    23,820    20,907    21,385
   synthesized area, macros in, um2     26,330.3  25,100.2  25,603.2
   clock gates inferred                 2,136     1,406     1,426
   placed instances, taps and macros    90,152    84,432    89,606
   placed standard cells                \-        77,546    82,530
   taps                                 \-        6,875     7,065
   scan flops                           \-        \-        21,270
   placed area, macros and taps in,     29,032.4  27,743.3  28,355.6
   um2
   SLVT share of placed logic cells     \-        16.4%     19.2%
   ===================================  ========  ========  ========

On the latest RTL, placement adds 3,263 repair buffers, 4,559 repair
inverters and 361 tie cells, and the placed design holds 21,388 sequential
cells and 1,426 clock gates. Synthesis estimated that it misses the 1000 ps
clock by 93 ps (``tools/log_excerpts.rst``, Section 1). The SLVT share is
19.2% of the placed logic cells, against the limit of 32%; ``repair_timing``
moves cells to SLVT on late paths.

3 Open
======

The placed count is 82,530 standard cells, 65% over the planned 50,000 and
within the specification's ceiling of 100,000. Even the smallest accepted
cache (8 entries, about 2,080 cells less) does not bring it near 50,000, so by
the plan's Section 8 the planned size is to be corrected; this run changed
neither the parameter nor the plan. The count has no clock tree, hold buffers
or routing repair in it yet.
