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

Figures marked as estimates in this document rest on the cell estimate of
the specification and on the macro outlines of the kit. The first synthesis
fixes the core side, and the placed and routed runs replace the channel and
grid figures with measured ones.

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

The standard-cell area is estimated at 645,000 um2, which is about 32,000
cells at an average of 20 um2. That average assumes about one cell in five
to be a scan flip-flop (``sg13g2_sdfrbp_1``, 69 um2) and the rest to average
about 8 um2. The core side s then follows from

.. math::

   s = \sqrt{(2{,}184{,}529 + 645{,}000) / 0.53 + 300^2} = 2{,}330\ \mathrm{um}

The core is therefore about 2,330 um square (estimate, fixed at the first
synthesis), and the flow sets it to 2,328.48 um. Counted over the whole core
the same area reads 52.1%, which is the figure that the stock flow and the
sign-off report would show.

2.2 Die
-------

The pad ring adds 360 um at each edge of the core, made up as listed in the
following table.

============================================  ======
Band, from the die edge inwards               Width
============================================  ======
Seal-ring offset                              70 um
Bond pad (``bondpad_70x70``)                  70 um
I/O cell                                      180 um
Core ring and spacing                         42.88 um
Total per edge                                362.88 um
============================================  ======

The die is therefore 2,328.48 + 2 x 362.88 = 3,054.24 um square. Between the
180 um corner cells each edge leaves 3,054.24 - 2 x 140 - 2 x 180 = 2,414 um
for its pads.

3. Pads
=======

The chip has 86 pads of 80 um each. Their distribution over the edges is
given in the following table, and the pad order is given in the integration
notes.

=====  ===============================================  =======  =======  =======  =====  ==========
Edge   Signals                                          Signal   Core     I/O      Total  Filler
                                                        pads     supply   supply          (um)
=====  ===============================================  =======  =======  =======  =====  ==========
West   Sites 0 and 1, ``drv_clk``, ``ret_clk``          22       2        2        26     334
South  Sites 2 and 3                                    20       4        2        26     334
East   Host link                                        20       2        2        24     494
North  ``pat_clk``, ``rst_n``, ``test_mode``,           4        4        2        10     1,614
       ``scan_en``
=====  ===============================================  =======  =======  =======  =====  ==========

Every edge has room to spare, so the pads of a group can stand together at
the core region that they serve. ``drv_clk`` and ``ret_clk`` sit near the
south-west corner, and ``pat_clk`` sits on the north edge above the spine.

4. Macros
=========

4.1 Placement
-------------

Every macro sits on the manufacturing grid, with a halo of at least 20 um and
a routing channel of at least 40 um to its neighbour. The kit's macros have
all their signal pins on one long edge, which is turned towards the logic
that the macro serves. The placement is listed in the following table, with
the origin at the south-west corner of the core and the orientations as
OpenROAD names them.

=====================  ===========  =================  ==================  ===========
Macro                  Orientation  Pins face          Lower-left corner   Size
                                                       (um, estimate)      (um)
=====================  ===========  =================  ==================  ===========
Pattern memory 0       R90          West, site 0       (379, 1504)         191 x 784
Pattern memory 1       R90          West, site 1       (379, 520)          191 x 784
Pattern memory 2       R0           South, site 2      (202, 288)          784 x 191
Pattern memory 3       R0           South, site 3      (1187, 288)         784 x 191
Capture bank 0         R270         East, the spine    (610, 1504)         336 x 784
Capture bank 1         R90          West, the spine    (1227, 1504)        336 x 784
Capture bank 2         R270         East, the spine    (610, 520)          336 x 784
Capture bank 3         R90          West, the spine    (1227, 520)         336 x 784
Drain FIFO 0           R270         East, host link    (1603, 1504)        385 x 685
Drain FIFO 1           R270         East, host link    (1603, 619)         385 x 685
=====================  ===========  =================  ==================  ===========

4.2 Derivation
--------------

The east-west stack through the bank rows fixes the widths. From west to
east it holds the west site band, pattern memory 0 or 1 (191.34 um), a
40 um channel, a bank column (336.46 um), the spine, the other bank column
(336.46 um), a 40 um channel, the FIFO column (385.37 um), a 40 um channel
and the 300 um east strip. Without the spine the fixed parts add up to
1,669.6 um, which leaves 659 um for the west site band and the spine
together. The spine is given 280 um (estimate) for the four merge queues, the
crossbar with the bank input registers, the capacity controller and the four
64-bit bank buses on either side, so the west site band is 379 um wide.

The north-south stack through the bank columns fixes the heights. From south
to north it holds the south site band, pattern memories 2 and 3 (191.34 um),
a 40 um channel, the lower bank row (784.48 um), the mid-channel (200 um),
the upper bank row (784.48 um) and a 40 um channel at the north edge. The
fixed parts add up to 2,040.3 um, which leaves 288 um for the south site
band, whose cells keep the 20 um halo from the pattern memories.

The FIFO column stands west of the keep-out, with the gap between the two
FIFOs on the mid-channel. FIFO 0 then ends 139 um below the north edge of the
core, FIFO 1 starts 139 um above pattern memory 3, and the column is 40 um
from the keep-out. Pattern memories 2 and 3 leave a 200 um gap centred under
the spine, derived in section 6, and pattern memory 3 ends 57 um from the
east strip.

5. Logic regions
================

The standard cells are grouped by unit close to the macro pins and pads that
they serve. The regions and the cell area that each must hold are listed in
the following table. Their local densities stay well below the overall 53%
because the channels and halos also count as core.

==============================  ===================  ==============  ===========
Region                          Size (um)            Cell area       Local
                                                     (um2, est.)     density
==============================  ===================  ==============  ===========
West band, sites 0 and 1        359 x 1,809          224,000         35%
South band, sites 2 and 3       2,008 x 288          224,000         39%
Spine                           280 x 1,769          116,000         23%
East strip                      300 x 2,028           82,000         13%
==============================  ===================  ==============  ===========

The east strip holds the host link, the configuration bridge and the control
logic of the drain FIFOs.

The site logic lies between its pads and its pattern memory. The drive and
return capture flip-flops are placed at their pads. The merge queues, the
crossbar, the allocator and the capacity controller lie in the spine next to
the bank pins. The configuration bridge and the host link lie in the east
strip below the keep-out, and the root of ``ret_clk`` in the south-west
corner.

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

The project's routing grid has horizontal tracks on Metal3 and Metal5 at a
pitch of 0.42 um, which gives 476 tracks in each 100 um of channel height. A
200 um mid-channel gives 952 tracks, so the west traffic takes about 54% of
them. That leaves room for the via stacks at the ends of the channel, the
clock and scan nets and the cells that the placer puts near the channel. The
mid-channel carries a soft placement blockage, so that the placer keeps it
for routing.

The south sites send the same traffic north to the spine through the gap
between pattern memories 2 and 3. Vertical tracks run on Metal2 and Metal4
at a pitch of 0.48 um, so a 200 um gap gives 833 tracks and is 61% used.
The halt and the register bus take the same routes back. No signal crosses
a macro from south to north, because Metal5 runs east-west and Metal1 to
Metal4 are blocked. Over a rotated macro the Metal5 straps lie on chosen
supply pins, so the Metal5 tracks between them stay free for signals that
cross the macro from west to east.

The channel figures are estimates. The global route congestion report of the
first placed and routed run replaces them.

7. Analog keep-out
==================

The 300 um square at the north-east corner of the core (x and y from 2,028.5
to 2,328.5 um) holds no cell and no shape on Metal1 to Metal5. It carries a hard
placement blockage, routing blockages on Metal1 to Metal5 and no-fill layers
on the same metals, so that fill also stays out. The core ring on TopMetal1
and TopMetal2 passes over it. A check of the final GDS confirms that the
square is empty through Metal5.

8. Power grid
=============

8.1 Structure
-------------

The core ring runs on TopMetal1 and TopMetal2 in the 43 um band between the
core and the pads, and it passes over the keep-out. Each of the six VDD and
six VSS pads joins the ring by its own straps, and these twelve pads are the
grid's only feeds. The structure by region is given in the following table.

================  ==================================  ============================
Region            Layers                              Joined by
================  ==================================  ============================
Standard cells    Metal1 rails, TopMetal1 straps       Via stacks Metal1 to
                  upright, TopMetal2 straps across     TopMetal2
SRAM macros       Metal5 straps, TopMetal1 above       Via4 to the macro's Metal4
                                                       supply pins, TopVia1
Keep-out          Ring only, on TopMetal1 and          Ring corners
                  TopMetal2
================  ==================================  ============================

Over an unrotated macro the Metal5 straps cross the macro's supply pins.
Over a rotated macro they lie along chosen supply pins, so the Metal5 tracks
between the straps stay free for signals. The SRAMs draw most of the
power-virus current and the capture banks sit farthest from every pad, so
the grid is densest over the spine and the banks, where it competes with the
crossbar for Metal5. The ring is short beside the keep-out, where a second
hot spot is expected.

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

The drop is shared out over the grid levels as planned in the following
table. These shares are estimates that guide the first grid, and the IR maps
decide.

=====================================  ========
Part of the path                       Share
=====================================  ========
Pads, pad straps and ring              6 mV
TopMetal1 and TopMetal2 mesh           6 mV
Via stacks and Metal5 over the SRAMs   5 mV
Metal1 rails                           2 mV
Total                                  19 mV
=====================================  ========

Each change of the grid is judged by an IR map before and after it. Straps
and vias added against a hot spot must not cost timing on the one-cycle
allocation in the spine or on the halt path from the banks to the engines.

9. Floorplan checks
===================

A script in CI holds the placed design and the flow settings to this plan. It
checks the utilization by the rule of section 2.1, the keep-out and its
blockages, the edge of every signal pad, the orientation and pin edge of every
macro, the routing layers (Metal1 to Metal5 for signals) and the scan chains.
