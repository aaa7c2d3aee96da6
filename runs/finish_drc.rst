.. ============================================================================
.. finish_drc.rst    DRC misses of the sealed route_5 chip
.. ============================================================================

DRC misses of the sealed route_5 chip
=====================================

The sealed GDS of route_5 broke the kit's density, fill spacing, slit,
TopVia2 and grid rules. Two scripts changed: ``flow/seal_fill.py`` (metal
fill) and ``flow/pad_straps.tcl`` (supply pad straps). A decap script for
poly density was written and tried, and then left out of the flow in favour
of wider fill cells, as described below.

1. Causes and fixes
-------------------

**GatPoly density (GFil.g).** The rows are covered by sg13g2_fill_1 and
sg13g2_fill_2, which hold 0.85 um2 of poly on two sites, and front-end fill
stays outside the rows. The die read 14.08% against 15%. The 5_1_grt
database has 1,149,185 free sites. ``decap.tcl`` gives 65% of each gap to
whole decaps, centred in the gap, and fixes them::

   [INFO FLW-0940] Inserted 94394 sg13g2_decap_8 and 8527 sg13g2_decap_4.

A decap_8 (seven sites) holds 5.08 um2 of poly and a decap_4 2.57 um2,
against 2.98 and 1.70 um2 for the fill cells they displace. That adds
about 206,000 um2, which would bring the die from 14.08% to about 16.1%.
454,319 sites (40%) stay free. check_placement was clean and every decap
supply pin was on a net. The script ran in 3.2 s.

The flow takes a cheaper route instead, with the same effect measured
rather than estimated. sg13g2_fill_4 and sg13g2_fill_8 carry poly, and the
finish run on the placed chip (run record "Seal ring and fill on the placed chip", filler
list sg13g2_fill_8, _4, _2, _1) read 16.47% GatPoly. Those cells take the
place of fill that is placed anyway, where the decaps would add about
103,000 cells to every later stage, LVS included. ``FILL_CELLS`` and the
repair stage's own fill now name all four cells, and the decap script is
not part of the flow. No GDS of a routed chip with the wider fill has been
checked yet.

**Metal fill spacing and grid (M2Fil.b, M3Fil.b, metal1_filler_Offgrid).**
The 1.0 um squares left over in the densest tiles were placed from the
corner of each leftover piece. Neighbouring pieces gave squares 0.405 um
apart, and pieces with 45 degree edges near the corner pads gave squares
off the 5 nm grid. The squares now stand on a 1.5 um grid from the die's
origin in four passes, shifted by 0.75 um, each keeping 0.5 um from the
squares of the passes before. A single grid with the old 1.6 um pitch lost
enough fill to drop the 800 um window at (2000, 400) to 24.51% on Metal1 and
the one at (1200, 400) to 24.72% on Metal2, and the four passes restored
both.

**Metal2 window (M2Fil.h).** The Metal2 target that had already been raised to 45%
cleared the window on the finish2 GDS, which left GFil.g as the only density
marker.

**Slits (Slt.c.TM1, Slt.c.TM2).** Supply straps of 40 um are wider than the
kit's 30 um limit for metal without slits. Each strap is now drawn as two
20 um pieces, 3 um apart, each placed in the free window nearest the pad's
centre. The window search keeps 3 um from the pad's edges instead of 5 um,
since the pad ring's TopMetal1 bars run through every pad and filler.
The VSS pad at x = 2053 um on the north side, for example, has only 41 um
beside a VDD stripe. Total strap width is 400 um, up from 380 um, because
the south VSS pad at x = 2382 um now takes two pieces where it took one.

**TopVia2 (TV2.a, TV2.b).** Where a grid stripe on TopMetal2 runs under a
strap, the grid's own via6_7 array stood 0.12 um off the strap array. The
cuts merged into 0.9 x 1.1 um shapes, and the gaps between them were
0.94 um. The strap array is now trimmed onto the grid array's pitch, so that
the cuts coincide. Where the cuts under a strap do not share one pitch, the
array leaves out the stretch around the grid via. The arrays have 1,824 cuts,
against 1,800 before, of which 54 had stood over grid cuts.

**Pad.fR.** The markers lie in the kit's pad cells. Every marker's centre falls in
an sg13g2_IOPad* instance. In the 7 um band around the 86 bond pads, drawn
metal belongs to the pad, clamp, diode, filler and bondpad cells only. The
one exception is the top cell's TopMetal2 port box of each pad, which covers
its 70 um bond pad exactly and leaves no metal outside it. The rule reads
drawn metal only, so fill cannot add or remove a marker. The kit's cells are
placed unchanged, and these markers are left as they are.

2. Checks
---------

The GDS was rebuilt from ``6_final.gds``. The old strap shapes and vias were
replaced by those that the new ``pad_straps.tcl`` writes on a copy of
``6_final_named.odb`` after its own straps were removed. The result was then
sealed with the new ``seal_fill.py``. The patched database lies beside the
GDS, and sign-off's drc was run on both with ``-D results`` pointed at it.

The following table gives the marker counts before and after the fixes.
"Before" is the sign-off run on the route_5 sealed GDS. "After" is the
kit's density deck run directly (four threads, 784 s) and sign-off's drc,
both on ``build/finish3/blida_tpe.gds``.

=======================  ===========  ================================
Rule                     Before       After
=======================  ===========  ================================
GFil.g                   14.08%       14.08% (no decaps in this GDS)
M2Fil.h                  24.51%       passes
M1Fil.h                  passes       passes
M2Fil.b                  13           0
M3Fil.b                  5            0
Slt.c.TM1                2            0
Slt.c.TM2                6            0
TV2.a                    54           0
TV2.b                    54           0
metal1_filler_Offgrid    176          0
Pad.fR_M2 to Pad.fR_TM2  1,244        1,244 (kit cells)
=======================  ===========  ================================

Other global densities on the new GDS are Activ 35.94%, Metal1 42.70% and
Metal2 38.87%.

3. Unchecked
------------

Sign-off's back-end part reported only the Pad.fR markers (784 on Metal2,
86 each on Metal3 to TopMetal1 and 116 on TopMetal2), the same counts as
before. Its front-end, well and extra parts reported none. It was started
with ``-D results`` pointed at the patched database, not at the flow's own
database.

The decap fix was not measured on a layout, because the routed database has
no decaps, and the GatPoly figure above comes from cell areas and counts.
``pad_straps.tcl`` was run on the final database and not in the floorplan
stage of the flow.
