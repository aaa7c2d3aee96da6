.. ============================================================================
.. eco_electrical.rst    Driver pass on extracted parasitics in the repair stage
.. ============================================================================

Driver pass on extracted parasitics (eco_e1)
============================================

Run signoff_2r left 7 slew misses and 13 capacitance misses on core nets at
the slow corner, after the routed-chip repair stage had run on sign-off's
own extraction with a 20% slew and capacitance margin. This record finds
the cause, describes the change to the stage, and gives run eco_e1: the
changed stage on the routed input of signoff_2 (the ``6_final_routed.odb``
of that run, the same database that ``make signoff`` builds at the head up
to the stage).

1. Cause
--------

A session on signoff_2's routed input read sign-off's slow SPEF after the
flow's placement estimate, as the repair session does, and reported one of
the later misses, the output of ``g_site[1].u_site.rec0[11]``, before and
after ``repair_design``::

   placement estimate          Wire capacitance: 0.120
   sign-off's SPEF read        Wire capacitance: 0.292-0.292
   after repair_design         Wire capacitance: 0.120

``repair_design`` counted 123 capacitance misses on the SPEF, then estimated
each net again from placement before judging it, so this net, 0.292 pF on
the extraction and inside the 20% margin of its 0.300 pF limit, read
0.126 pF and was left as it was. The incremental route after the repair
then took it to 0.360 pF. The driver of ``u_core/bank_addr[23]``, an
``o21ai_1`` with no larger size in the library, drove 0.187 pF to a slew of
2.786 ns against 2.507 ns.

``scripts/wire_cap_compare.tcl`` set the placement estimate of every signal
net inside the core (57,244 nets) against sign-off's slow extraction of the
final database of signoff_2. The ratio of extracted to estimated wire
capacitance by estimate band:

=================  ======  =====  ======  =====  =====  =====
Estimate (pF)      Nets    p10    Median  p90    p99    Max
=================  ======  =====  ======  =====  =====  =====
below 0.005        32,817  0.73   1.07    1.50   2.11   4.75
0.005 to 0.02      15,085  0.86   1.08    1.32   1.52   2.50
0.02 to 0.05        5,971  0.83   1.08    1.29   1.53   4.18
0.05 to 0.1         2,021  0.84   1.12    1.47   2.96   4.68
0.1 to 0.2          1,051  0.82   1.19    1.85   2.90   3.86
0.2 and above         299  0.90   1.26    1.65   2.08   2.38
=================  ======  =====  ======  =====  =====  =====

The estimate holds on average (1.15 times over all nets), but one long net
in ten comes out 1.65 to 1.85 times its estimate or more, where the router
took it round the macros and the spine. A margin on the estimate cannot
cover such a tail; the nets have to be judged on the extraction.

2. Change
---------

``flow/eco_electrical.tcl`` reads the checker's slew and capacitance
report on the extraction in slack order and takes every pin within the
stage's margins (20% of each limit). For each net inside the core (no chip
port, clock or fixed net) it strengthens the driver: the next larger cell of
its family, buffers to four times at least, or, where the library has no
larger size (``o21ai_1``, a memory output), a four-times buffer beside the
driving pin that takes all the loads. The cell swaps stop with EST-0104
beside the placement estimator that the resizer's own repairs need, so the
pass runs in a session of its own (``ECO_STEP=electrical``), with its own
legalization and incremental route:

1. on the routed input, with the stage's first extraction; the result is
   extracted again for the repair session;
2. the repair session as before (``repair_design``, setup, hold, scan and
   fast functional hold);
3. on the repaired chip, with its extraction, since rerouting lengthens
   some nets beside the changed ones; the stage's final figures come from a
   third extraction.

The measuring session of the functional mode at the slow corner now also
counts the core pins over their slew and capacitance limits (no margin) on
the extraction.

3. Run eco_e1
-------------

The stage ran on signoff_2's routed input at commit ddb71f8 with 6 threads
(the release run uses 8)::

   [INFO FLW-0993] Electrical repair: 257 nets, 180 drivers resized, 77 buffers inserted, 102 pins on port, clock or fixed nets left
   [INFO DRT-0199]   Number of violations = 0.
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0036] Found 18 capacitance violations.
   [INFO RSZ-0038] Inserted 45 buffers in 40 nets.
   [INFO RSZ-0032] Inserted 113 hold buffers.
   [INFO FLW-0984] Fast functional hold: delay cells on 209 pins, 0 refused
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0993] Electrical repair: 16 nets, 10 drivers resized, 6 buffers inserted, 102 pins on port, clock or fixed nets left
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The 102 pins left are the 51 board-facing pad pins, each in the slew and
the capacitance report. The first pass resized 77 register outputs
(``sdfrbpq_1`` to ``_2``), 32 inverters, 31 four-times buffers and 40 other
gates, and buffered 77 nets. ``repair_design`` then counted 4 slew and 18
capacitance misses within the margin, where it had counted 111 and 123 in
signoff_2. The second pass took 16 nets, among them six memory outputs
within 20% of their 0.064 pF limit.

Figures of the stage, each from a session of one mode and one corner on
sign-off's extraction (slew and capacitance: core pins over their limits,
func, slow):

=========================  ================  =================  ================
Figure                     Input             Signoff_2's stage  eco_e1
=========================  ================  =================  ================
Setup, func, slow          -0.733 ns         +0.113 ns          +0.083 ns
Hold, func, slow           -0.136 ns         +0.226 ns          +0.214 ns
Hold, func, fast           -0.072 ns         +0.054 ns          +0.083 ns
Hold, shift, fast          -0.072 ns         +0.054 ns          +0.083 ns
Setup, shift, slow         +15.347 ns        +15.317 ns         +15.882 ns
Slew misses, slow          55                7                  0
Capacitance misses, slow   66                13                 0
Cells (buffers and delay)  234,111 (12,286)  234,260 (12,812)   234,293 (12,846)
=========================  ================  =================  ================

Signoff_2's timing and miss counts are sign-off's own (run signoff_2r), its
cell count the stage's. Before the second pass the repaired chip
already read 0 slew and 0 capacitance misses; the second pass acts on nets
inside the margin only. Functional setup is 0.030 ns below signoff_2's and
still positive; the stage refuses to write a result whose functional setup
falls below the input's.

The stage took 92 minutes on 6 threads, beside the release run's flow on
8 threads: three extractions with 18 measuring sessions, and three
incremental routes.
