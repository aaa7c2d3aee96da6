.. ============================================================================
.. ir_final_signoff_1.rst    Static IR maps of the signoff_1 chip
.. ============================================================================

Static IR maps of the signoff_1 chip
====================================

The maps show the static drop of the VDD and VSS grids of the chip that run
signoff_1 built, read from its final database (``6_final_named.odb`` of that
run). The grid is that of ``flow/pdn.tcl`` and ``flow/pad_straps.tcl``: the
core ring, TopMetal1 and TopMetal2 straps at a 90 um pitch with 30 um over the
bank columns and bank rows, and the SRAM grids on Metal5. The worst drop is
0.74% at 1.25 times the power-virus power, against the limit of 2.0%
(24.0 mV) at that power.

1. Power, current and feeds
---------------------------

The power is that of sign-off's power check on the same chip: 500.6 mW on
the bench run ``test=workload`` in mode func at the typical corner (1.20 V,
25 C) with the typical extracted parasitics. In that run all four sites run
the power-virus program with every device answering inverted data. The
activity was counted from 11,715 to 17,715 ns of the run's 39,338.3 ns, in a
run without cell delays, so glitch power is left out, and 100% of 200,380 pins
were annotated. The split of sign-off's instance table is given in the
following table.

==========================  ============  =====================
Instances                   Power (mW)    In the maps
==========================  ============  =====================
Standard cells              107.9         yes
SRAMs (ten macros)          46.4          yes
Pads and corners (90)       346.2         no
Core total                  154.3         1.00 x
Core total times 1.25       192.9         1.25 x
==========================  ============  =====================

Each instance gets its own power from that table (``total_w``), and the
solver draws that power over 1.2 V through the instance's own supply pins, so
the current stands where the cells and SRAM pins stand, with no spreading by
area. At 1.25 times every instance's power is multiplied by 1.25. The pads'
power is left out, as in sign-off's IR check.

The feeds are the six VDD and six VSS points of the sign-off configuration's
``[power] sources``, each a 20 um pin square on its layer. The layer
resistances are the kit's, from its technology LEF (Metal1 0.135 and Metal2
to Metal5 0.103 ohm a square, TopMetal1 0.021, TopMetal2 0.0145, 20 ohm a cut
on Via1 to Via4, 4 on TopVia1 and 2.2 on TopVia2). The flow's database holds
the platform's timing correlation in their place (Metal1 1.37 ohm a square,
2 ohm a Via1 cut), which ``flow/ir.tcl`` now replaces.

The solve agrees with sign-off's own figures as shown in the following table.
Every VDD node voltage agrees within 1 uV. The VSS nodes agree within 0.35 mV,
and the worst lies 0.07 mV lower, because sign-off sets some of its VSS
source squares smaller or shifted onto one strap piece.

=========  =================================  =================================
Rail       Sign-off (signoff_1)               These maps
=========  =================================  =================================
VDD        5.87 mV, 0.49%, wire7915           5.87 mV, 0.49%, wire7915
VSS        7.17 mV, 0.60%, clk_balance_164    7.10 mV, 0.59%, clk_balance_164
=========  =================================  =================================

2. Worst drop and hot spots
---------------------------

The worst drop of each rail is given in the following table, in die
coordinates. Both places lie in the spine at mid-height of the lower bank
row, farthest from every supply pad: the VDD one 23 um west of the pin edge
of capture bank 3, the VSS one 28 um east of the pin edge of capture bank 2.

=====  ======  ===============  ==================  ==================================================
Rail   Power   Drop             Place (um)          Cell there
=====  ======  ===============  ==================  ==================================================
VDD    1.00 x  5.87 mV, 0.49%   (1668.44, 1402.83)  ``wire7915`` (sg13g2_buf_8), spine east edge
VDD    1.25 x  7.34 mV, 0.61%   (1668.44, 1402.83)  the same
VSS    1.00 x  7.10 mV, 0.59%   (1299.72, 1383.10)  ``clk_balance_164`` (sg13g2_buf_4), spine west edge
VSS    1.25 x  8.87 mV, 0.74%   (1299.72, 1383.10)  the same
=====  ======  ===============  ==================  ==================================================

The worst drop by region, from ``scripts/ir_spots.tcl``, is given in the
following table in mV. A bank's channel is its outline grown by its 40 um
channel, and its own pins are the supply pins of the macro. The keep-out bands
are 100 um wide, west and south of the 300 um square (x and y from 2,495.52 to
2,795.52 um). Fill, tap, decap and antenna cells are not counted.

=========================  ==========  ==========  ==========  ==========
Region                     VDD 1 x     VDD 1.25 x  VSS 1 x     VSS 1.25 x
=========================  ==========  ==========  ==========  ==========
Bank 0, channel            4.20        5.25        6.39        7.98
Bank 0, own pins           3.31        4.14        5.19        6.49
Bank 1, channel            4.77        5.96        5.79        7.23
Bank 1, own pins           3.23        4.04        4.73        5.92
Bank 2, channel            5.23        6.54        7.10        8.87
Bank 2, own pins           4.59        5.74        6.03        7.54
Bank 3, channel            5.87        7.34        6.77        8.47
Bank 3, own pins           4.82        6.02        6.28        7.85
Keep-out, west band        1.99        2.48        2.67        3.33
Keep-out, south band       2.39        2.99        3.70        4.63
=========================  ==========  ==========  ==========  ==========

Each bank's hot spot lies in the spine beside its pin edge: for banks 0 and 1
at their south ends, next to the mid-channel (merge queue 0's
``entry_q[130]``, clock buffers and the bank 1 delay gate ``hold12236``), and
for banks 2 and 3 about mid-height, except bank 2's VDD peak at y = 1092.59 um
near its south end. The lower banks read about 1 mV more than the upper ones. Beside the keep-out the drop stays low, because the east VDD and
VSS pads stand next to it: the west band peaks at ``wire7807`` (sg13g2_buf_4)
30 um from the square, and the south band at a tie cell of drain FIFO 0 at
(2601.92, 2396.42). The keep-out holds no pin, so it stays blank on the maps.

The maps are listed in the following table. Every map of the final chip in
this record has one full scale, 9.0 mV (red), in ten colour steps of 0.9 mV,
and each 40 um tile shows the worst pin in it. A white cross marks the worst
pin, and the white square is the keep-out.

====================================  =====  ============
File                                  Rail   Power
====================================  =====  ============
``ir_final_signoff_1_vdd_1x.png``     VDD    1.00 x
``ir_final_signoff_1_vdd_1p25x.png``  VDD    1.25 x
``ir_final_signoff_1_vss_1x.png``     VSS    1.00 x
``ir_final_signoff_1_vss_1p25x.png``  VSS    1.25 x
====================================  =====  ============

3. Grid changes since the first grid
------------------------------------

Two changes were made to the grid after the first placed runs. The straps
over the bank columns and across the bank rows went to a 30 um pitch
(f186949, record "Denser grid over the capture banks"), and the pad straps
were drawn as 20 um pieces with their TopVia2 arrays on the grid vias' pitch
(c380dbc). No other commit changed ``flow/pdn.tcl`` or
``flow/pad_straps.tcl``. The core grew from 2,372.64 to 2,432.64 um for scan
(place_5), which moved the grid with the floorplan but kept its rules.

3.1 Dense straps, as first recorded
...................................

The VSS maps ``ir_grid_sparse_vss.png`` and ``ir_grid_dense_vss.png`` are
made as their VDD twins were: on the placed database of place_3, with the
plan's 110 mW estimate, feeds on the ring beside each pad, the database's
resistances (``LAYER_RESISTANCE=database``) and a full scale of 5.0 mV. The
dense grid was drawn again on that database by ``scripts/ir_grid_rebuild.tcl``
with the flow files of f186949. Made this way, the VDD maps come out byte for
byte equal to the committed ``grid_sparse_ir_vdd.png`` and
``grid_dense_ir_vdd.png``.

3.2 Both changes on the final chip
..................................

The earlier grids can be had on the final chip only as flow variants.
``scripts/ir_grid_rebuild.tcl`` removes the VDD and VSS supply wiring of the
final database and draws it again with ``pdn.tcl``, ``pdngen`` and
``pad_straps.tcl`` of a copy of today's flow in which one file is taken from
the commit before the change: ``pdn.tcl`` of f186949~1 for the 90 um grid,
and ``pad_straps.tcl`` of c380dbc~1 for the solid pad straps. Cells and signal
wires stay in place. The same script with today's files gives the final
database's own shape counts (43,991 on VDD and 44,415 on VSS) and its figures
(5.87 and 7.10 mV). Each grid is fed at its own points, written by
``scripts/power_sources.tcl`` on its database, with the workload power and the
kit's resistances. The figures are given in the following table.

=============  ==========  ==============================  ============  ============
Change         Database    Power and resistances           VDD (mV)      VSS (mV)
=============  ==========  ==============================  ============  ============
Dense straps   place_3     110 mW, database's (recorded)   4.97 to 3.49  4.76 to 3.14
Dense straps   place_3     110 mW, kit's                   5.58 to 3.39  5.21 to 3.38
Dense straps   final chip  workload, kit's                 8.30 to 5.88  8.63 to 7.04
Strap pieces   final chip  workload, kit's                 6.21 to 5.88  7.15 to 7.04
=============  ==========  ==============================  ============  ============

The maps of the final chip are ``ir_grid_sparse_final_vdd.png`` and
``ir_grid_sparse_final_vss.png`` (90 um grid), ``ir_straps_solid_final_vdd.png``
and ``ir_straps_solid_final_vss.png`` (solid pad straps), and
``ir_grid_final_vdd.png`` and ``ir_grid_final_vss.png`` (today's grid), which
is the state after both changes. The dense straps lowered the hot area in the
spine between the lower banks by 2.4 mV on VDD and 1.6 mV on VSS, and the
worst places stayed the same cells.

4. Left out and not checked
---------------------------

- The pads' own 346.2 mW and the I/O supplies IOVDD and IOVSS.
- Dynamic drop: the maps are static, with no switching current peaks, no
  decoupling and no bond wire, package or board, whose feeds are ideal.
- Electromigration of the straps and vias.
- The feed points of the sign-off configuration were written before c380dbc
  moved the pad straps. ``scripts/power_sources.tcl`` on the final database
  gives other points at four VDD and three VSS pads (up to 31 um away), with
  which the final grid reads 5.88 mV on VDD and 7.04 mV on VSS.
- The rebuilt grids of section 3.2 serve the IR maps only and were not checked
  against the signal routing.

5. Commands
-----------

The maps of the final chip and the figures of sections 1 to 3.2 come from one
command (about 5 minutes on 3 threads), after which the PNGs were copied from
``OUT/png``::

   bash scripts/ir_maps.sh build/flow/results/ihp-sg13g2/blida_tpe/base/6_final_named.odb \
       build/signoff/blida_tpe/power/instances.tsv build/handoff_ir/maps

The place_3 maps were made with ``flow/ir.tcl`` (``HEAT_MV=5.0
LAYER_RESISTANCE=database``) on ``build/flow/keep/place3/3_place.odb`` and on
its rebuilt copy, then ``flow/picture.tcl`` and ``flow/picture.py`` as
``make picture`` runs them.
