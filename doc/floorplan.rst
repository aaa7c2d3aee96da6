.. ============================================================================
.. floorplan.rst    Blida-TPE floorplan and power grid plan
.. ============================================================================

=================================
Blida-TPE floorplan
=================================

1. Design
=========

Blida-TPE is implemented flat as one level, ``blida_tpe``, which holds the
pad ring, the standard-cell logic and all ten SRAM macros. The core is
square. The macros are arranged around a cross of channels so that the data
flow of the chip follows short, straight paths. Vectors leave each site
through its own pads, records run from the sites through the merge queues
and the crossbar in a vertical spine into four capture banks on either side
of it, and page addresses flow east through the drain FIFOs to the host link
on the east edge. A 300 um square at the north-east corner of the core is
left to the analog team.

Each figure in this document is either derived here, read from the flow
settings, or measured in a run of the run table, whose name is given beside
it. Figures marked as estimates rest on the cell estimate of the
specification, on the macro outlines of the kit or on the plan's power, and
no sign-off check has confirmed them.

2. Core and die
===============

2.1 Core side
-------------

The starting utilization is 53%, counted as standard-cell and macro area
over the core less the keep-out, because no cell may be placed in the
keep-out. The flow sets the core area explicitly, and the project's floorplan
check measures utilization by the same rule.

The macro areas follow from the kit's outlines and are listed in the
following table.

=================================  =====  ====================  ==============
Macro                              Count  Outline (um)          Area (um2)
=================================  =====  ====================  ==============
RM_IHPSG13_1P_512x64_c2_bm_bist    4      784.48 x 191.34         600,410
RM_IHPSG13_1P_1024x64_c2_bm_bist   4      784.48 x 336.46       1,055,784
RM_IHPSG13_2P_1024x32_c2_bm_bist   2      685.49 x 385.37         528,335
Total                              10                           2,184,529
=================================  =====  ====================  ==============

With a standard-cell area of A and the 300 um keep-out, the core side s
follows from

.. math::

   s = \sqrt{(2{,}184{,}529 + A) / 0.53 + 300^2}

The plan estimated A at 645,000 um2, about 32,000 cells at 20 um2, which
gives s = 2,330 um (estimate). Synthesis gave more cells than planned, and
scan swaps every flip-flop for its wider scan twin, so the side was set twice
from measured areas. The steps are listed in the following table.

=========================================  ===============  =========  ============
Basis                                      A (um2)          Side (um)  Run
=========================================  ===============  =========  ============
Plan, 32,000 cells                         645,000          2,330      estimate
Synthesis, ``MERGE_DEPTH`` 6, no scan      751,521          2,372.64   synth_md6
Floorplan, ``MERGE_DEPTH`` 4, 9,532 scan   904,988          2,432.64   place_5
flip-flops, 46,015 cells
=========================================  ===============  =========  ============

The side is rounded to a multiple of both cell grids (0.48 um and 0.42 um).
The floorplan check measured 53.06% on the current side (place_5).

2.2 Die
-------

The pad ring adds 362.88 um at each edge of the core, made up as listed in
the following table.

============================================  =========
Band, from the die edge inwards               Width
============================================  =========
Seal-ring offset                              70 um
Bond pad (``bondpad_70x70``)                  70 um
I/O cell                                      180 um
Core ring and pad straps                      42.88 um
Total per edge                                362.88 um
============================================  =========

The die is therefore 2,432.64 + 2 x 362.88 = 3,158.40 um square. Between the
180 um corner cells each edge leaves 3,158.40 - 2 x 140 - 2 x 180 =
2,518.40 um for its pads.

3. Pads
=======

The chip has 86 pads of 80 um each. Their distribution over the edges is
given in the following table, and the pad order and positions are given in
the integration notes.

=====  ===============================================  =======  =======  =======  =====  ==========
Edge   Signals                                          Signal   Core     I/O      Total  Filler
                                                        pads     supply   supply          (um)
=====  ===============================================  =======  =======  =======  =====  ==========
West   Sites 0 and 1, ``drv_clk``, ``ret_clk``          22       2        2        26     438
South  Sites 2 and 3                                    20       4        2        26     438
East   Host link                                        20       2        2        24     598
North  ``pat_clk``, ``rst_n``, ``test_mode``,           4        4        2        10     1,718
       ``scan_en``
=====  ===============================================  =======  =======  =======  =====  ==========

The west and south pads are spread evenly over their edges. The east edge
keeps its 20 host pads below the keep-out and its four supply pads beside
it. The north pads stand at a 160 um pitch centred so that ``pat_clk`` lies
on the core's centre line, which the 420 um spine covers (its east half).
``drv_clk`` and ``ret_clk`` are the first two pads of the west edge, next to
the south-west corner. Every gap between pads holds I/O filler cells.

4. Macros
=========

4.1 Placement
-------------

Every macro sits on the cell grid, with a halo of 20 um and a routing channel
of at least 40 um to its neighbour. The kit's macros have all their signal
pins on one long edge, which is turned towards the logic that the macro
serves. The placement is listed in the following table, with the origin at
the south-west corner of the core and the orientations as OpenROAD names
them. The corners are those of the placed database of place_5, which
``flow/floorplan.tcl`` derives from the flow settings and the kit's outlines.

=====================  ===========  =================  ==================  ===========
Macro                  Orientation  Pins face          Lower-left corner   Size
                                                       (um)                (um)
=====================  ===========  =================  ==================  ===========
Pattern memory 0       R270         West, site 0       (340.80, 1606.50)   191 x 784
Pattern memory 1       R270         West, site 1       (340.80, 622.02)    191 x 784
Pattern memory 2       R0           South, site 2      (124.32, 390.60)    784 x 191
Pattern memory 3       R0           South, site 3      (1308.00, 390.60)   784 x 191
Capture bank 0         R90          East, the spine    (572.16, 1606.50)   336 x 784
Capture bank 1         R270         West, the spine    (1328.64, 1606.50)  336 x 784
Capture bank 2         R90          East, the spine    (572.16, 622.02)    336 x 784
Capture bank 3         R270         West, the spine    (1328.64, 622.02)   336 x 784
Drain FIFO 0           R90          East, host link    (1705.44, 1606.50)  385 x 685
Drain FIFO 1           R90          East, host link    (1705.44, 721.14)   385 x 685
=====================  ===========  =================  ==================  ===========

4.2 Derivation
--------------

The east-west stack through the bank rows fixes the widths. From west to
east it holds the west site band, pattern memory 0 or 1 (191.34 um), a
40 um channel, a bank column (336.46 um), the spine, the other bank column
(336.46 um), a 40 um channel, the FIFO column (385.37 um), a 40 um channel
and the 300 um east strip below the keep-out. Without the spine and the west
band the fixed parts add up to 1,669.6 um.

The plan gave the spine 280 um (estimate) for the four merge queues, the
crossbar with the bank input registers, the capacity controller and the four
64-bit bank buses on either side. The first placed run (place_2) showed the
spine overfull and the west band half empty, so the spine was widened to
420 um (``SPINE_WIDTH``, place_3). On the 2,432.64 um core this leaves
343.0 um, and the west site band is 340.80 um wide after rounding to the
cell grid. The spine runs from x = 908.62 to 1,328.64 um, and the FIFO
column ends 41.8 um west of the east strip.

The north-south stack through the bank columns fixes the heights. From south
to north it holds the south site band, pattern memories 2 and 3 (191.34 um),
a 40 um channel, the lower bank row (784.48 um), the mid-channel (200 um),
the upper bank row (784.48 um) and a 40 um channel at the north edge. The
fixed parts add up to 2,040.3 um, which leaves 392.3 um, and the south site
band is 390.60 um tall after rounding. The mid-channel runs from
y = 1,406.50 to 1,606.50 um.

The FIFO column stands west of the keep-out, with the 200 um gap between the
two FIFOs on the mid-channel. FIFO 0 ends 140.6 um below the north edge of
the core and overlaps the keep-out's height by 159.4 um, 41.8 um west of it.
Pattern memory 2 ends at the spine's west edge and pattern memory 3 ends
40.2 um from the east strip, which leaves a gap of 399.2 um between them
under the spine and the site 3 half of the south band.

4.3 Antenna diodes at the macros
--------------------------------

The router and sign-off's antenna check read an SRAM from its LEF, and not
the metal and gates inside it, which the GDS holds; the SRAM's own wire can
take up to 41% of the antenna limit on its input. So, ahead of the router's
first pass (``flow/antenna_diodes.tcl``), each SRAM input that a cell drives
gets an ``sg13g2_antennanp`` of its own beside its pin, and each cell input
that an SRAM output drives gets one beside it. SRAM inputs fed by a tie cell
get none: ``flow/place_repair.tcl`` has put the tie on the pin, so its own
diffusion joins the net on Metal1, and the net stays constant. The flow of
run signoff_8 placed 736 diodes at SRAM inputs and 576 at driven cells, and
left 2,176 tied inputs out. The rows end 20 um from every macro, so a
diode stands at least that far from its pin; where the macro's edge is
crowded the legalizer took some further away: on that run's global-route
database the median is 25.7 um, nine in ten stand within 48.6 um, 48 stand
over 60 um away and the farthest 122.8 um, at drain FIFO 0's data inputs
(``scripts/diode_distance.tcl``). The
pads are not given diodes: their gates are in the GDS, and the project's
antenna check of the GDS (``scripts/antenna_gds.sh``) reads them with the
SRAMs'.

5. Logic regions
================

The standard cells are grouped by unit close to the macro pins and pads that
they serve. Each site's logic is held to its band by an inclusive region
during global placement, and the merge queues, the crossbar, the capacity
controller and the bank registers to the spine (``flow/floorplan.tcl``).
The regions are removed before legalization, because the detailed placer
could not legalize region cells that lay in macro halos (place_4). Repair
and clock buffers belong to no region. Without the regions the placer pulled
most of site 0's logic into the spine (place_3), and with them 7,104 of site
0's 7,133 cells stayed in the west band (place_4).

The regions and the cell area that each held in place_5 are listed in the
following table. The local densities stay well below the overall 53% because
the channels and halos also count as core.

==============================  ========================  ============  ========
Region                          x and y (um)              Cell area     Local
                                                          (um2)         density
==============================  ========================  ============  ========
Site 0, west band north         0 to 340.80,              152,437       48.3%
                                1,506.50 to 2,432.64
Site 1, west band south         0 to 340.80,              152,616       40.1%
                                390.60 to 1,506.50
Site 2, south band west         0 to 1,118.62,            151,869       34.8%
                                0 to 390.60
Site 3, south band east         1,118.62 to 2,132.64,     152,353       38.5%
                                0 to 390.60
Spine                           908.62 to 1,328.64,       215,745       25.2%
                                390.60 to 2,432.64
East strip (no region)          2,090.81 to 2,432.64,      93,781       12.9%
                                0 to 2,132.64
==============================  ========================  ============  ========

The east strip holds the host link, the configuration bridge and the control
logic of the drain FIFOs. The drive and return capture flip-flops are placed
at their pads, and the root of ``ret_clk`` stands in the south-west corner.

6. Channels
===========

Every macro blocks Metal1 to Metal4 over its outline, and the grid puts
Metal5 straps over it. Signals therefore cross the SRAM field mainly through
the channels, and the two main channels are sized from a count of the tracks
that they need.

The nets that leave the two west sites towards the spine and the east strip
are counted in the following table.

=========================================  ====================  =====
Nets                                       Count per site        Total
=========================================  ====================  =====
Records and their valid flags              130                   260
Drain push, entry, valid and ready         34                    68
Commands, halt, record count, status       18                    36
Register bus out (shared)                  82                    82
Register bus read data (ORed in the band)  64                    64
Total                                                            510
=========================================  ====================  =====

The routing grid has horizontal tracks on Metal3 and Metal5 at a pitch of
0.42 um (``flow/tracks.tcl``), which gives 476 tracks in each 100 um of
channel height. The 200 um mid-channel gives 952 tracks, so the west traffic
takes about 54% of them (estimate). That leaves room for the via stacks at
the ends of the channel, the clock and scan nets and the cells that the
placer puts near the channel. The mid-channel is kept for routing by an
empty region during global placement, which no unit region may enter. Repair
buffers may still go there, and the bridge and host link, which have no
region, spread into its east half (58,435 um2 of cells there in place_5).

The south sites send the same traffic north to the spine through the gap
between pattern memories 2 and 3. Vertical tracks run on Metal2 and Metal4
at a pitch of 0.48 um, so the 399 um gap gives about 1,660 tracks on each
layer, of which the south traffic takes about 31% (estimate). The halt and
the register bus take the same routes back. No signal crosses a macro from
south to north, because Metal5 runs east-west and Metal1 to Metal4 are
blocked. Over a rotated macro the Metal5 straps lie on chosen supply pins, so
the Metal5 tracks between them stay free for signals that cross the macro
from west to east.

The global route at placement (five rip-up rounds) measured the overflow
listed in the following table. The route took the clock nets as signal nets,
since no tree was built yet.

==========  ========  ========  ========  ========  ========
Run         Metal2    Metal3    Metal4    Metal5    Total
==========  ========  ========  ========  ========  ========
place_3     51        249       208       418       926
place_4     52        1         157       240       450
place_5     82        0         162       282       526
==========  ========  ========  ========  ========  ========

In place_5 the overflow lies at the pin edges of the pattern memories and
banks and in two columns over pattern memories 2 and 3, where the read data
of sites 2 and 3 runs north to the bridge and no upright layer is free. No
detailed route has run yet.

7. Analog keep-out
==================

The 300 um square at the north-east corner of the core (x and y from 2,132.64
to 2,432.64 um in core coordinates, 2,495.52 to 2,795.52 um on the die) holds
no cell and no shape on Metal1 to Metal5. The standard-cell rows stop at the
square (``flow/tapcell.tcl``), and routing obstructions cover it on Metal1 to
Metal5. It carries no placement blockage, because the global placer counts
every blockage against the room of each unit region (place_4). The GDS step
draws the kit's no-fill marks over it on every filled layer, TopMetal1 and
TopMetal2 included. The core ring on TopMetal1 and TopMetal2 passes over it.
The project's check of the GDS found no shape in the square on any of its
thirteen layers, on the placed database with fill (run record "Seal ring and
fill on the placed chip").

8. Power grid
=============

8.1 Structure
-------------

The core ring runs on TopMetal1 and TopMetal2, in two rings of 12 um with
5 um between them, 4 um outside the core. It passes over the keep-out. Each
of the six VDD and six VSS pads joins the ring by straps of its own, 40 um
wide where the pad's edge is free (halved or quartered where other wiring
blocks it), and these twelve pads are the grid's only feeds. A strap of
40 um is laid as two pieces of 20 um, 5 um apart, and keeps 5 um from the
other net's shapes on its layer. The 5 um is the kit's recommended rule
TM2.bR: TopMetal2 lines stand 5 um apart where one is wider than 5 um and
they run side by side for more than 50 um, as the rings do on the north and
south sides. The kit's deck runs that rule in a form that gives no marker
with the KLayout on this machine, so ``scripts/tm2_wide_space.py`` measures
it, in ``scripts/pad_ring_drc.sh`` on the pad ring and by ``make tm2-gds``
on the whole sealed GDS, and in ``scripts/tm2_floorplan.sh`` on the grid of
the floorplan (CI). The layout of run signoff_8 has its rings 3 um apart and
breaks the rule twice (the README, open items). The grid's TopMetal2 stripes
run out to the outer edge of the ring, so the 5 um gap between two pieces
of a west or east strap can fall beside a stripe of the strap's own net and
leave under the kit's 2.0 um TopMetal2 space (TM2.b) on each side of it:
the west VDD strap at y 1605.5 to 1650.5 um holds the stripe at 1625.88 to
1629.88 um in its gap, 0.38 and 0.62 um from the pieces.
``flow/pad_straps.tcl`` does not yet keep clear of its own net's stripes;
the strap stage (``make strap-eco``, ``flow/strap_gaps.tcl``) fills such a
gap within one net on the chip after the setup stage, over the 12 um where
stripe and pieces face each other, and stops on any gap under 2.0 um that
it cannot fill. A VSS strap
drops its own TopVia2 array onto the pad's VSS bar. A VDD strap is laid as
TopMetal2 over the VDD pad's own TopMetal2 pin, within the pin's span, and
has no via on the pad: the pad joins that pin to its VDD bar through
TopVia2 cuts of its own, and an array over them on another pitch would
break the kit's TopVia2 size and space rules (TV2.a, TV2.b) inside the pad,
where sign-off's DRC, which reads the kit's pads as black boxes, does not
look (``flow/pad_straps.tcl``; ``scripts/pad_ring_drc.sh`` runs the kit's
decks on the pad ring with the pads' cuts). The grid by region is listed in
the following table (``flow/pdn.tcl``).

================  ==========================================  ============================
Region            Layers and pitch                            Joined by
================  ==========================================  ============================
Standard cells    Metal1 rails (0.44 um), TopMetal1 straps    Via stacks Metal1 to
                  upright and TopMetal2 straps across, 4 um   TopMetal1, TopVia2
                  at a 90 um pitch
Bank columns      TopMetal1 straps at a 30 um pitch           TopVia1 to the banks'
                                                              Metal5 straps
Bank rows         TopMetal2 straps at a 30 um pitch, from     TopVia2 to TopMetal1
                  the lower to the upper banks
Unrotated SRAMs   Metal5 straps of 3 um at a 25 um pitch      Via4 to the macro's Metal4
(memories 2, 3)   across the supply pins                      supply pins, TopVia1
Rotated SRAMs     One Metal5 strap on a chosen VDD and VSS    Via4 to the pin below,
                  pin about every 50 um                       TopVia1
Keep-out          Ring only, on TopMetal1 and TopMetal2       Ring corners
================  ==========================================  ============================

The SRAMs draw most of the power-virus current and the capture banks sit
farthest from every pad, so the grid is densest over the banks. Over the
spine TopMetal1 keeps the 90 um pitch, because each strap there drops a via
stack on every row and would take about 16% of the spine's upright tracks
from the crossbar at a 30 um pitch. The Metal5 straps over the rotated
macros lie along their pins, so the Metal5 tracks between them stay free for
signals that cross the macro.

8.2 IR-drop budget
------------------

The limit is a static drop of 2% on each rail at 1.25 times the power-virus
power. Static drop is linear in current, so the same limit reads
2% / 1.25 = 1.6% at the power-virus power itself, which is the figure given
to the sign-off tool. The design is flat, so the whole budget belongs to this
level.

The power-virus power is estimated at about 110 mW, of which the SRAMs draw
about 84 mW (four pattern memories at 91 pJ and four banks at 118 pJ per
access, every cycle at 100 MHz) and the logic 20 to 30 mW. At the nominal
1.2 V this is about 92 mA per rail, or about 15 mA per supply pad. The budget
follows in the following table.

=====================================  ===============
Quantity                               Value
=====================================  ===============
Drop limit at 1.25 x power             2.0%, 24.0 mV
Drop limit at 1 x power                1.6%, 19.2 mV
Rail current at 1 x power (estimate)   92 mA
Pad-to-cell resistance allowed         0.21 ohm
=====================================  ===============

The drop was shared out over the grid levels as planned in the following
table. These shares are estimates that guided the first grid.

=====================================  ========
Part of the path                       Share
=====================================  ========
Pads, pad straps and ring              6 mV
TopMetal1 and TopMetal2 mesh           6 mV
Via stacks and Metal5 over the SRAMs   5 mV
Metal1 rails                           2 mV
Total                                  19 mV
=====================================  ========

The drop was estimated by ``flow/ir.tcl`` on placed databases, with 96 mW in
the SRAMs at their datasheet energy and 14 mW over the cells by area, the
twelve core supply pads as the only sources and the platform LEF's
resistances. The results are estimates and are listed in the following
table.

=====================================  ============  ============  ============  ===========
Grid                                   VDD drop      VSS drop      Share of      Run
                                                                   1.2 V
=====================================  ============  ============  ============  ===========
90 um everywhere                       5.23 mV       4.72 mV       0.44%         place_2
90 um everywhere, rebuilt              4.97 mV       4.76 mV       0.41%         place_3
30 um over the banks, 90 um elsewhere  3.49 mV       3.14 mV       0.29%         place_3
30 um over the banks, 90 um elsewhere  not read      not read      0.29% (VDD)   place_4
=====================================  ============  ============  ============  ===========

The denser grid removed the hot spot in the middle of the spine, and the
worst tiles now lie at the spine's south end, next to the gap between
pattern memories 2 and 3. The sign-off IR check at the workload's power and
the kit's resistances has not run on this grid. Straps and vias added
against a hot spot must not cost timing on the one-cycle allocation in the
spine or on the halt path from the banks to the engines.

9. Floorplan checks
===================

A script in CI holds the placed design and the flow settings to this plan. It
checks the utilization by the rule of section 2.1, the keep-out and its
blockages, the edge of every signal pad, the orientation and pin edge of every
macro, the routing layers (Metal2 to Metal5 for signals, ``MIN_ROUTING_LAYER``
and ``MAX_ROUTING_LAYER``) and the scan chains.

10. Spare cells
===============

Spare cells let a later fix be made in the metal layers alone. The groups of
this section were placed into the routed chip of release 1.1 by
``eco/eco_patch.tcl``, and release 1.2 was first built on that chip from 12
of them by a metal-only patch. Both scripts run at commit 0b90987. The flow
that builds the present layout from the RTL places no spare cells, so the
chip has none. A spare stage after routing would place the groups below in
place of fill, every spare dont_touch, its inputs tied low at tie cells of
its own group and its outputs open, with its flip-flops on no scan chain.

10.1 Group
----------

Each group can make the common fixes. Its cells are listed in the following
table. The group has 18 inputs, so three tie cells serve it and none drives
more than eight inputs.

========================  =====  ========================================
Cell                      Count  Use
========================  =====  ========================================
``sg13g2_inv_2``          2      Inverters
``sg13g2_nand2_1``        1      Two-input NAND
``sg13g2_nor2_1``         1      Two-input NOR
``sg13g2_mux2_1``         1      Multiplexer
``sg13g2_a21o_1``         1      AND-OR
``sg13g2_buf_8``          1      Buffer for a long wire
``sg13g2_sdfrbpq_1``      1      Scan flip-flop with reset
``sg13g2_tielo``          3      Ties, at most eight inputs each
========================  =====  ========================================

A group is 44.64 um of row and 168.74 um2 of cell area.

10.2 Plan
---------

A group stands beside each unit that a later fix would most likely touch:
each site's engine, compare unit and merge queue, the allocator, the
capacity controller, the configuration bridge, the write side of each drain
FIFO, and the host receiver and transmitter. The group of a unit stands at
the centre of its standard cells, and that of a drain FIFO at the centre of
its registers on ``pat_clk``. These are 19 groups.

A regular grid of groups at a pitch of 300 um covers the rest of the
standard-cell field. A grid point gets a group when free rows lie within a
quarter pitch of it and no unit group stands within half a pitch.

The pitch follows from the wire that a spare may drive at 100 MHz. Every
point of the field then lies within 300 um, measured along x and y, of a
group, so a fix takes at most 600 um of extra wire, out to the spare and
back. Sign-off's extraction of release 1.0 gives 0.185 fF per um of routed
wire at the slow corner (932 pF over 5,035 mm in run signoff_3), so the
spare drives at most 0.111 pF. At the slow corner the weakest spare gate,
``sg13g2_nand2_1``, takes 0.59 ns and gives a 0.68 ns transition into
0.108 pF with a 0.17 ns input transition (its Liberty tables). That is 6%
of the 10 ns period, and the load is 37% of the gate's 0.3 pF limit, well
inside the repair stage's 20% margin. A fix on a
path with at least 1 ns of slack therefore fits, and a longer wire is driven
by the group's ``sg13g2_buf_8``, which takes 0.46 ns into 0.52 pF (2.8 mm).
A finer pitch would add groups without shortening the common case, since
the unit groups already stand where fixes are most likely.
