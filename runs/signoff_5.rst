.. ============================================================================
.. signoff_5.rst    Release run of release 1.1
.. ============================================================================

Release run signoff_5 (releases 1.0 and 1.1)
============================================

``make signoff NUM_CORES=8 SIGNOFF_CORES=12`` ran from a clean clone of
commit fd94479 (the eco_3 stage of release 1.1, ``runs/eco_3.rst``), with
``build/`` linked to an empty folder, alone on the machine but for the
development run eco_7 (4 threads, during release 1.0's sign-off run). It
rebuilt release 1.0 from its RTL, patched release 1.1 into the routed 1.0
database, and signed both off, one sign-off run after the other, in 347
minutes (5 hours 47 minutes).

.. image:: signoff_5_1_1.png

The picture is the routed release 1.1 chip (``make picture`` on the ``eco``
variant's final database of this run).

1. Verdicts
-----------

::

   SIGNOFF OPEN blida_tpe (not signed off): 26 passed; open: routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN blida_tpe_eco (not signed off): 29 passed; open: routing, electrical; not applicable: rebuilt, levels, record
   make eco-signoff: failed: release_compare
   make signoff: failed: eco_signoff

The open items of both are the two tool rows of ``signoff/pending``
(DQ pad capacitance and the bond-pad ports counted as routing).

Release 1.0's ``lock`` was not applicable in this run: the command found no
locked limits beside the clone (the note reads that nothing was compared),
since the clone was made in the cache folder, where the limits' folder had
not been laid beside it on this machine. The folder was laid there while the
run went on, so release 1.1's sign-off compared the lock and passed it, and
``signoff run signoff/blida_tpe.toml --only lock --out build/signoff/lock_1_0``
on the same checkout afterwards passed (2 of 2 items). Release 1.0's lock
check therefore did not run inside this release run.

Release 1.0 came out with the figures of signoff_3: setup +0.083483 ns,
hold +0.082856 ns, power 500.04 mW, IR 0.607% (VSS); the repair stage again
took functional setup from -0.733 to +0.083 ns. Every own check of release
1.0 passed (pad order, IR at 1.25 times, floorplan, reset simulation, pad
load, signal layers, keep-out of the GDS, clock tree, capture timing, scan
shift).

Release 1.1 came out with the figures of run eco_3, to the last digit:
the patch log (clock leaf of six sinks at 2.828 ns, 12 cells, 7 swept, 517
spares, 180 nets rerouted by the patch), no repair needed, and sign-off's
setup +0.085605 ns and hold +0.082892 ns. ``frozen``, ``equiv``, ``rtl``,
``faults`` (5 of 5), ``lock`` and ``goals`` (10 of 10) passed:

=============================  ==========  ==========
Goal figure                    Measured    Goal
=============================  ==========  ==========
cells_added                    529         at most 569
cells_removed                  7           at most 7
cells_moved, cells_resized     0, 0        0
nets_rerouted                  377         at most 450
setup_slack_ns                 0.085605    at least 0.0834
hold_slack_ns                  0.082892    at least 0.0828
=============================  ==========  ==========

2. Own checks of release 1.1
----------------------------

Every own check passed but one: pad order (86 pads), IR at 1.25 times
(0.758% VSS, 0.588% VDD), utilization with the spares apart (59,265
function cells, 1,113,827.5 um2; 517 spares, 7,930.7 um2; 56.65% without
and 56.78% with the spares), floorplan and scan on the patched database
(9,534 scan flip-flops, 47 spares left out by name, chain 4 of 1,194), reset
simulation, pad load, signal layers, keep-out of the sealed GDS, clock tree
(pat_clk insertion 2.964 ns, skew 0.636 ns slow; the new registers at
2.701 and 2.702 ns slow against sinks of 2.328 to 2.964 ns), capture timing
(worst hold +0.218 ns slow, +0.083 ns fast) and scan shift (8 chains, 3,710
cycles at 40 ns).

``scripts/release_compare.py`` failed 19 figures, all setup of three path
groups at every corner. Selected rows of its table (ns)::

   FAIL   path/func/slow/grant_to_queue/setup          0.2414      0.2326
   FAIL   path/func/slow/halt_count/setup              6.9503      6.8555
   FAIL   path/func/slow/halt_engine_1/setup           7.3966      7.3918
   PASS   path/func/slow/worst/setup                   0.0835      0.0856
   PASS   path/func/fast/worst/hold                    0.0829      0.0829
   PASS   pat_clk_insertion/slow                       2.9640      2.9640
   PASS   pat_clk_skew/slow                            0.6360      0.6360
   PASS   port_skew/func/slow_1p08V_125C/pat_clk       0.2804      0.2802
   PASS   port_skew/func/slow_1p08V_125C/ret_clk       0.2837      0.2837
   PASS   drop/VSS                                     0.6073      0.6066
   INFO   power_mw                                   500.0398    500.0557
   INFO   leakage_power_mw                             0.0216      0.0217

``halt_count`` is W into the halt register, ``halt_engine_N`` the halt
register to engine N. The other rows of the three groups are the typical
and fast corners and engines 0, 2 and 3 (each 1.5 to 5.0 ps). Their causes
are those found in run eco_3 (``runs/eco_3.rst``, section 3).

3. Views, timing summary and IR maps
------------------------------------

Made from this run's build after it ended, with the commit after fd94479
that adds the two targets (``make views-eco``, ``make timing-summary-eco
RUN=signoff_5 COMMIT=fd94479``, ``make ir-maps-eco RUN=signoff_5``):

- ``make views-eco``: flat view equals sign-off (setup +0.086/+1.954/+2.691
  ns, hold +0.218/+0.144/+0.083 ns at slow, typical and fast); the model
  reads no budget optimistic at any corner (``views_check: no budget reads
  better from the model than from flat timing``), all 32 DQ pins timed both
  ways, inputs equal to flat timing, outputs 0.025 to 0.137 ns
  pessimistic, as in doc/integration.rst, section 8.3.
- ``doc/timing_summary_1_1.rst``, generated from this run's 1.1 sign-off
  output and the reports of ``make eco-signoff``.
- IR maps of release 1.1: ``runs/ir_final_signoff_5_1_1.rst``.

4. Weakness found
-----------------

The Makefile defines ``ECO_WORK`` twice, for release 1.0's repair stage
(``build/flow/eco_repair``) and for release 1.1's patch
(``build/flow/eco_patch``). Make takes the later, so release 1.0's repair
stage wrote its work files into ``build/flow/eco_patch`` too, as the log of
this run shows, and release 1.1's patch then wrote into the same folder.
Their files have different names and release 1.0's figures equal
signoff_3's, so nothing in this run depended on it, but the two stages
should have folders of their own. It is not mended here, since the release
commit is fixed.
