Denser grid over the capture banks
==================================

The IR map of the first placed run put the worst static drop in the middle
of the spine, between the four capture banks, which draw 47 of the estimated
110 mW and sit farthest from every supply pad. The grid over logic had
TopMetal1 and TopMetal2 straps of 4 um at a 90 um pitch everywhere.

1. Change
---------

``flow/pdn.tcl`` adds straps of the same width at a 30 um pitch, on the
sparse straps' tracks and between them, in three spans:

- TopMetal1 over bank column 0 (banks 0 and 2) and over bank column 1
  (banks 1 and 3), where the straps land on the banks' Metal5 straps only;
- TopMetal2 across the bank rows, from the bottom of the lower banks to the
  top of the upper banks, which joins TopMetal1 only.

Over the spine TopMetal1 keeps the 90 um pitch. A strap there drops a via
stack from Metal1 on every row, and a 4 um stack takes about eight Metal2
and Metal4 tracks on its column, so 30 um straps would take about 16% of the
spine's upright tracks from the crossbar. The Metal5 straps over the banks
keep their 50 um pitch, since their tracks carry signals across the banks.

2. Results
----------

The drop was estimated by ``flow/ir.tcl`` on the placed database of the
third placed run, once with its own grid and once with the grid rebuilt by
the new script (a scratch session that removed the supply wiring, ran
``pdngen`` and ``flow/pad_straps.tcl`` again, and kept every cell in
place). Power is 96 mW in the SRAMs at their datasheet energy and 100 MHz and
14 mW over the cells by area, with the twelve core supply pads as the only
sources. The results are given in the following table.

=====================================  ============  ============  ============
Grid                                   VDD drop      VSS drop      Share of 1.2 V
=====================================  ============  ============  ============
Sparse, 90 um (before)                 4.97 mV       4.76 mV       0.41%
30 um over banks and spine             3.09 mV       2.79 mV       0.26%
30 um over banks, 90 um over spine     3.49 mV       3.14 mV       0.29%
=====================================  ============  ============  ============

The last row is the grid kept. The maps ``grid_sparse_ir_vdd.png`` and
``grid_dense_ir_vdd.png`` share a full scale of 5.0 mV (red), made with
``HEAT_MV=5.0``. The hot area in the middle of the spine is gone, and the
worst tiles now lie at the spine's south end, next to the gap between
pattern memories 2 and 3.

The flow's own run with the new grid (``place_scan.rst``: scan, MERGE_DEPTH
4, the 2,432.64 um core) read 3.31 mV on VDD and 3.54 mV on VSS (0.28% and
0.29%) by the same estimate, mapped at the same full scale in
``place_scan_ir_vdd.png``.

3. Not checked
--------------

The power is the plan's estimate, not the workload's activity, and the
resistances are the platform LEF's. Sign-off's own IR check, at the
workload's power and the kit's resistances, has not run on this grid. The
routing cost of the added TopMetal1 straps over the banks is nil for signals
below Metal5, but their vias to the banks' Metal5 straps were not counted
against the Metal5 tracks.
