=====================================================
Run record: wide-line TopMetal2 space (TM2.bR)
=====================================================

What was run
============

The kit's recommended rule TM2.bR: TopMetal2 lines stand at least 5.0 um
apart where one of them is wider than 5.0 um and they run side by side for
more than 50.0 um. Release 1.2's layout of run signoff_8 has two markers
of it, at (1579.20, 345.38) and (1579.20, 2810.92) in ``blida_tpe``, which
neither sign-off's DRC nor the pad-ring check (``scripts/pad_ring_drc.sh``)
showed. signoff_8's GDS was not on this machine, so nothing here was run on
it; the runs below were made on floorplan databases and small layouts.

1. The kit's deck on a small layout. The pad-ring check ran on a layout of
   one ``sg13g2_IOPadVdd`` and two 12 um TopMetal2 lines 400 um long, 3 um
   apart, clear of the pad (``scripts/pad_ring_drc.sh ... '-200 200 600
   600'``): the deck logged "RECOMMENDED enabled: true" and "Executing rule
   TM2.bR", and the report held no TM2.bR marker. The same rule written in
   a few lines of KLayout's DRC language on that layout gave 0 pairs in the
   deck's form (``sep`` of TopMetal2 against its wide part with
   ``projection_limits(50.001.um, nil)``), 10 without the projection limit,
   and 1 (the two lines) as a one-layer ``space`` with the projection limit.
   KLayout 0.30.8.

2. ``scripts/tm2_wide_space.py`` (new) measures the rule as a space check of
   the merged TopMetal2 drawing layer with a projection over 50 um, keeping
   the pairs that have an edge on a part wider than 5 um. On the layout of
   item 1 it gives 1 marker at 3.00 um; with the lines 5 um apart, none.

3. ``scripts/tm2_floorplan.sh`` on the supply grid of ``2_floorplan.odb``
   (synthesis and floorplan only, 8 threads, about 2 minutes each), with the
   pads' own TopMetal2 absent:

   ============================  =======  ==============================================
   Flow of                       Markers  Where
   ============================  =======  ==============================================
   2043842 (signoff_8's flow)    8        rings at (1579.20, 345.38), (1579.20, 2810.92);
                                          VDD strap pieces at (768.00, 305.94),
                                          (2316.00, 305.94), (311.94, 1639.00),
                                          (2846.26, 2631.00), (1110.00, 2851.21),
                                          (1910.00, 2851.21), each 3.00 um
   9be5bae (rings and pieces     0
   5 um apart)
   ============================  =======  ==============================================

   The two ring markers are the two of release 1.2's layout, at the same
   places. The six strap markers are gaps between the 20 um pieces of a VDD
   strap over their whole 61.88 um run; in the GDS the pad's own TopMetal2
   pin lies under the first part of that run and, by the drawn sizes,
   leaves about 47 um side by side. This was not measured on a GDS.

4. Check case (``scripts/check_cases.sh``, case pad_ring): the case layout
   now carries the two rings, 5 um apart when clean and 3 um apart when
   faulty. Run by hand at ec8bc92: clean, ``drc_markers: 0 counted
   markers``, exit 0; faulty, ``FAIL TM2.bR 1 markers at (50.000, 195.500)``
   beside ``FAIL TV2.a 96`` and ``FAIL TV2.b 160``, exit 1.

5. ``make tm2-gds`` (new, in ``make signoff-checks``) runs
   ``scripts/tm2_wide_space.py`` on the whole sealed GDS, the pads' and
   memories' own TopMetal2 with it. Run by hand on the GDS that the repair
   stage wrote in the clean clone of run rel15_flow (``6_final.gds``, before
   seal and fill): 247 TopMetal2 polygons, 113 wider parts, no pair under
   5.0 um over more than 50 um, exit 0; the two south rings stand at
   329.88 to 341.88 um and 346.88 to 358.88 um, 5.00 um apart. The same GDS
   with one 12 um line added 3 um below the outer south ring over 400 um:
   ``FAIL TM2.bR 1 markers at (1600.000, 328.380)``, exit 2 from make.

6. Release runs (``runs/signoff_9.rst``). The chip of the new grid, built
   in one clean clone, was measured by ``make tm2-gds`` on its sealed GDS:
   before the strap stage (signoff_9) 248 TopMetal2 polygons and no pair;
   after it (signoff_10, in ``make signoff-checks``) 247 polygons, since the
   two filled gaps join the west VDD strap's pieces and a stripe into one,
   and no pair. The pad-ring check measured TM2.bR on both cuts of
   signoff_10 with no pair (247 and 117 polygons).

Not done
========

- The measure was not run on signoff_8's sealed GDS, which this machine
  did not hold; its two markers are those of the floorplan grid above.
- The kit's deck still gives no TM2.bR marker on this KLayout, so the rule
  rests on the project's measure alone.
