.. ============================================================================
.. finish.rst    Seal ring and fill on the placed chip
.. ============================================================================

Seal ring and fill on the placed chip
=====================================

The GDS stage adds three things to the flow's ``6_final.gds``, all in the
design's top cell: the kit's seal ring over the whole die, the kit's no-fill
marks over the analog square at the core's north-east corner, and fill on
Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2 (``flow/seal_fill.py``).
The result is then held to the floorplan by ``scripts/keepout_gds.py``, which
counts every shape in the square on Activ, GatPoly, Metal1 to Metal5 and
their vias, fill included. This record covers the development run on the
placed database, since no routed one exists yet.

1. Input
--------

The placed database of the second placement run (``3_place.odb``, 55,035
cells) was copied to ``build/finish`` and given filler cells, so that the rows
are covered as they will be after routing. It was then streamed by the flow's
own GDS step in a work folder of its own::

   filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
   [INFO DPL-0001] Placed 174754 filler instances.

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk \
        WORK_HOME=build/finish/orfs NUM_CORES=4 do-gds

The die is 3,098.4 um square, the core runs from 362.88 to 2,735.52 um, and
the square spans 2,435.52 to 2,735.52 um on both axes. Cell outlines cover
77.5% of the die, which leaves about 15% for Activ fill.

2. Method
---------

The kit's ``sealring.py`` is run unchanged from ``seal_fill.py`` with the die
as its width and height. Its EdgeSeal boundary (39/4) covers the die, so the
density deck takes the die as the chip area. Fill lies inside the seal ring,
at least 4.9 um from it. The no-fill datatype 23 is drawn over the square on
Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2 before any fill,
and every fill area also leaves out the square itself.

Each fill area is computed in tiles on four threads (KLayout's tiling
processor), then filled with ``fill_region`` and copied flat into the top
cell. The patterns are listed in the following table.

===================  ==========================================  ====================================
Layers               Pattern                                     Kept away from
===================  ==========================================  ====================================
Activ and GatPoly    3.8 um Activ square and 3.8 x 1.4 um         Every cell outline by 1.5 um, drawn
                     GatPoly bar 0.45 um above it, pitch          devices and wells by 1.1 um
                     4.6 x 6.1 um; 1.6 um pair, pitch 2.4 x 3.3
                     um, in what is left
Metal1 to Metal5     Squares of 1.0 to 3.0 um on a 3.6 um        Drawn metal by 0.42 um, SRAMs below
                     pitch, sized per 100 um tile; 1.0 um         Metal5
                     squares in what is left of the densest
TopMetal1 and 2      5 x 10 um, 3.05 um spaces                   Drawn metal by 3.0 um
===================  ==========================================  ====================================

The Activ square and the GatPoly bar never overlap, so no filler gate is
formed. Metal squares are sized so that drawn metal and fill come to 60%
(Metal1, where little room is left between the cells' own shapes), 40%
(Metal2) or 35% (Metal3 to Metal5) of each tile. SRAMs count at 40%.

3. Runs
-------

Five fill runs led to the present settings. The first filled every metal
uniformly and left the pad ring unfilled. The kit's density deck was not run
on it, but the same areas read on tiles gave Metal3 to Metal5 at 54% to 56%
before any signal routing, against the kit's 60% limit, and Metal2 at 24.3%
in the 800 um windows over the pad ring, against the 25% floor. The pad cells
hold Metal3 to Metal5 at about 80% and Metal2 at 0% to 11%. The fix was to
fill over the pad cells' metal and to size the metal squares per tile
against a target. A first attempt that read the SRAMs' contents flat grew
past 10 GB and was stopped; only the shapes outside the cells are now read
for Activ and GatPoly, and the SRAMs are never read in full.

The kit's density deck gave the figures in the following table on the final
settings (``run_drc.py --density_only --density_thr=4``). The unfilled column
is the same area measure on the die with the seal ring and no fill. Every
density rule passed, the 800 um window rules included::

   KLayout DRC run for density table completed in 469.1 seconds
   KLayout DRC Check Passed: No DRC violations detected in the layout.

==========  ==============  ==========  ===============  ==================
Layer       Unfilled        Filled      Kit's limits     Windows, filled
==========  ==============  ==========  ===============  ==================
Activ       29.6%           36.72%      35% to 55%       30.7% to 38.6%
GatPoly     13.8%           16.47%      at least 15%
Metal1      26.5%           42.33%      35% to 60%       30.0% to 44.1%
Metal2      16.1%           44.26%      35% to 60%       36.3% to 45.6%
Metal3      30.9%           48.16%      35% to 60%       36.2% to 47.7%
Metal4      32.0%           48.83%      35% to 60%       36.3% to 48.3%
Metal5      24.4%           47.96%      35% to 60%       34.4% to 47.7%
TopMetal1   27.6%           49.45%      25% to 70%
TopMetal2   22.5%           43.18%      25% to 70%
==========  ==============  ==========  ===============  ==================

The window columns are this run's own reading of 800 um windows on a 400 um
step, against the kit's 25% to 65% (Activ) and 25% to 75% (metal). The
kit's fill tables (``activfiller``, ``gatpolyfiller``, ``metalnfiller``,
``topmetal1filler``, ``topmetal2filler``) and its ``sealring`` table passed
on the same GDS.

The sign-off command's drc check was also started on this GDS and the
placed database with fillers (``signoff run ... --only drc -j 4`` with
``results`` pointed at them). Its density run (855 s) and three of its six
parts of the extra rules ended with no marker. It was stopped after 24
minutes, before the main rules and the other three extra parts had ended, so
it gives no verdict, and whether the check accepts the seal ring and the fill
against the database is not known yet.

The keep-out check passed on the filled GDS with no shape on any of its
thirteen layers. On the faulty copy written by
``tests/cases/keepout_faults.py`` (a Metal3 wire into the square, fill
squares on Metal2 and Activ, an inverter placed inside, and a Metal4 strap
that only touches the square's edge) it failed as it must, with exit code 1::

   FAIL  Activ      5 shapes in the square (1/0: 4, 1/22: 1)
   FAIL  GatPoly    1 shapes in the square (5/0: 1)
   FAIL  Cont       17 shapes in the square (6/0: 17)
   FAIL  Metal1     8 shapes in the square (8/0: 4, 8/2: 4)
   FAIL  Metal2     1 shapes in the square (10/22: 1)
   FAIL  Metal3     1 shapes in the square (30/0: 1)
   PASS  Metal4     0 shapes in the square

4. Time
-------

Each step was timed on this machine with four threads at most, as listed in
the following table.

================================================  ===========  ===========
Step                                              Time         Peak memory
================================================  ===========  ===========
Filler cells on the placed database               4 s
Stream with the flow's ``do-gds``                 15 s         0.6 GB
``seal_fill.py`` (seal ring, marks and fill)      51 s         0.85 GB
``keepout_gds.py``                                2 s
Kit's density deck, filled                        472 s        2.0 GB
Kit's fill and seal ring tables (2 x 2 threads)   843 s        5.3 GB
================================================  ===========  ===========

The kit's ``filler.py`` was not run. The closing notes report that its Activ
step did not end in 27 minutes on a die of this size, and that with
``no_activ`` it left Activ and Metal1 under their limits; Activ needs fill
here to pass 35%. The kit's density deck on the unfilled GDS was stopped
after 16 minutes in its ``M1Fil.h`` rule while another job shared the
machine, so its unfilled figures are not given.

5. Open items
-------------

The run was made on the placed database. On the routed one, the metal
targets will give less fill where routing is dense, and Metal3 to Metal5 must
still stay under 60%: the placed figures leave 11 to 12 points for routing.
Activ passes by 1.7 points and GatPoly by 1.5, and both depend only on the
area outside the cells, so a larger core or wider halos help them. The kit's
extra (maximal) rules were not run on the fill. The fill's widths and spaces
were chosen to meet them (Activ 1.0 to 5.0 um wide and 0.42 um apart,
GatPoly at least 0.7 um wide and 0.8 um apart, metal at least 1.0 um wide
and 0.42 um apart, TopMetal 5 to 10 um wide and 3 um apart). TopMetal fill
is also left out of the analog square, where the no-fill marks cover
TopMetal1 and TopMetal2 as well.
