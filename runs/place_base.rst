First placed run
================

The first run took the RTL at commit 483a80f (``MERGE_DEPTH`` 6) through the
pad ring, the macro floorplan, the grid and global and detailed placement with
``make place``. Timing-driven placement was off, and no timing repair had run
yet, so the slack below is that of the netlist as synthesized plus the
stock flow's electrical repair.

Floorplan size
--------------

The core side follows from 53% utilization, counted as standard-cell and
macro area over the core less the 300 x 300 um keep-out. The figures of the
derivation are given in the following table.

=====================================  ==============
Item                                   Value
=====================================  ==============
Standard cells without ABC buffers     751,521 um2
Ten SRAM macros                        2,184,531 um2
Sum                                    2,936,052 um2
Sum / 0.53                             5,539,721 um2
Plus keep-out                          5,629,721 um2
Core side (rounded to 0.48 um)         2,372.64 um
Pad ring allowance per side            362.88 um
Die side                               3,098.40 um
=====================================  ==============

The allowance is 70 um of seal ring, 70 um of bond pad, 180 um of pad and
42.88 um for the core ring and the pad straps. The plan's 2,330 um assumed
32,000 cells. With ``SPINE_WIDTH`` 320 um the west site band is 383 um wide
and the south site band 332 um tall.

Detailed placement crash
------------------------

The first attempt stopped in detailed placement after a clean legalization
(no placement failures, at most 369 um displacement)::

   [INFO DPL-0310] Assigned 55035 cells into segments.  Movement in X-direction is 59866080.000000, movement in Y-direction is 767948580.000000.
   [WARNING DPL-0200] Unexpected displacement during legalization.
   [INFO DPL-0314] Found 8139 site alignment problems.
   Error: detail_place.tcl, 38 bad optional access

The placement improver (``improve_placement``) maps every fixed cell,
including the pad ring's pads, corners and I/O fillers outside the core, onto
the core's row segments, and fails there. The fix was ``ENABLE_DPO = 0``. In
the same rerun the rows were cut with ``-row_min_width`` of one channel, so
that no sliver of rows remains between a macro's halo and the keep-out.

===========================  =====================  =================
Item                         Before (place 1)       After (place 2)
===========================  =====================  =================
Detailed placement           crash in improver      clean, 0 violations
Legalization displacement    369 um max             see log 3_5
===========================  =====================  =================

Results at placement
--------------------

Timing is read with ideal clocks and placement parasitics, slow corner for
setup, in the flow SDC (functional, ``scan_en`` free).

==============================  ==================
Figure                          Place 2
==============================  ==================
Setup WNS, slow                 -4.18 ns
Setup TNS, slow                 -3,385.7 ns
Failing endpoints (pat_clk)     at least 500
Failing endpoints (host_clk)    95
Hold WNS (ideal clocks)         -0.60 ns
Cells after repair_design       55,035 (7,313 buffers added)
Utilization, core less keep-out 54.6%
Static IR drop, VDD / VSS       5.23 / 4.72 mV (0.44% / 0.39%)
==============================  ==================

The worst paths run from the compare unit's token register of site 3 through
the record encoder into the write enables of the merge queue entries
(``g_site[3].u_merge_queue/entry_q[289]``): ten logic levels and ten fanout
buffers, 13.6 ns at the slow corner. The next group is the host transmitter's
read body register (-3.93 ns). Both are logic depth and high-fanout enables
that ``repair_design`` buffered with chains of ``sg13g2_buf_1`` (0.4 to 1.5
ns each). Timing repair in the flow comes after the clock tree, so these
figures are the starting point, and the encoder-to-queue path needs a
register or a shallower push decode in the RTL.

The IR figure is an estimate from ``flow/ir.tcl``: 96 mW in the SRAMs at their
datasheet energy and 100 MHz, 14 mW spread over the cells by area (110 mW in
all), with the twelve supply pads as the only sources and the platform LEF's
resistances. The worst drop lies in the middle of the spine, farthest from
every pad.

The placed picture (``place.png``) shows the site 0 and 1 logic in the west
band, sites 2 and 3 in the south band, the host link and FIFO control in the
strip below the keep-out and the queues and crossbar in the spine. The spine is
the densest region and spills into the south band at the gap under the spine.
The mid-channel holds only buffers, as its soft blockage intends.

Not checked
-----------

The global route for the congestion map (``make review``, 30 rip-up rounds)
was stopped after 30 minutes without a result, so the only congestion figure
of this run is the placer's own estimate at the end of global placement::

   [INFO GPL-0042] Number of overflowed tiles: 32403 (17.52%)
   [INFO GPL-1012] Total routability artificial inflation: 81156.75 (+9.70%)

The review now runs five rounds. Scan, the clock tree and routing have not
run. The next run should widen the spine, which the picture shows overfull,
at the cost of the west band, which is half empty, and take ``MERGE_DEPTH``
4 once the RTL sets it.
