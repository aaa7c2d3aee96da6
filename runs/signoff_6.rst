.. ============================================================================
.. signoff_6.rst    Release run of release 1.2 from its RTL
.. ============================================================================

Release run signoff_6 (release 1.2)
===================================

Run signoff_6 built release 1.2 from its RTL to the sealed GDS and signed it
off. Its RTL is release 1.0's with the halt cause of release 1.1, the halt
history and ``REVISION`` of release 1.2, and three test-mode mends: the host
link no longer refuses packets for ``HOST_CONTROL`` bit 0 while
``test_mode`` is 1, each site's DQ output enable is gated by ``scan_en``,
and every SRAM wrapper gates its macro's MEN, WEN and REN with ``scan_en``.
The earlier releases' ECO stages are not part of it.

.. image:: signoff_6.png

The run was made in a clean clone with ``build/`` linked to an empty
folder, at 8 threads for the flow and 12 for the sign-off command, in
stages rather than as one ``make signoff``:

=====================================  ==========  ========================
Stage                                  Commit      Time
=====================================  ==========  ========================
Flow to the routed and filled chip     0e671b3,    57 min (13:29 to 14:27)
                                       7e8a7e3
                                       from CTS
Repair stage (``make eco``)            7e8a7e3     84 min
Names, seal                            7e8a7e3     2 min
First sign-off run (stopped)           b209142     19 min
Clock ECO, final report, names, seal   9c47c2e     12 min
``make signoff-checks`` (signoff_6)    9c47c2e     89 min
Seal, ``make signoff-checks``          2290ec4     91 min
(run signoff_7)
=====================================  ==========  ========================

The clone was brought forward four times, each time between stages. Commit
7e8a7e3 changed the drive-register search of ``flow/post_cts.tcl`` (section
2) before the tree was built, and it also carried the removal of the ECO
configurations and the view writer's move to ``flow/views.tcl``, which no
stage reads. b209142 added the bench, documents and sign-off rows, 9c47c2e
the clock ECO stage (section 4), and 2290ec4 the fill change, after which
the seal step ran again (section 7). The RTL is the same at every one of
these commits.

1. Test-mode checks before and after the mends
----------------------------------------------

Each test-mode mend has a check that fails without it. The bench run
``host,test_mode`` (scan capture on ``pat_clk`` alone) sets
``HOST_CONTROL`` bit 0 and reads ``ID``. On the RTL without the receiver's
``test_mode`` term it failed::

    57820000 ERROR test_mode, HOST_CONTROL 1: 0 READ_DATA frames for a READ of ID
    57990000 ERROR HOST_STATUS 100, expected 000 in test_mode with HOST_CONTROL 1
    BENCH FAIL

The same run also loads a pattern word and drives DQ while ``scan_en`` is 1,
and without the DQ and SRAM gating it failed with a changed pattern word
and DQ driven in the first cycle. The scan shift simulation holds the 32
DQ ``c2p_en`` pins and the MEN, WEN and REN pins of the ten macros at 0
in every shift cycle. On a placed database built from RTL without the
gating, 60 of the 68 pins failed, the first in cycle 1::

    FAIL macro_enable u_core/g_drain[0].u_drain_fifo/u_sram/u_macro/B_MEN first at 1 in shift cycle 1
    FAIL dq_enable u_pad_site1_dq0/u_cell/c2p_en first at 1 in shift cycle 37

With the mends every one of these passes, in this run on the final netlist
too (section 6), and ``scripts/check_cases.sh`` rewires one DQ enable and
one macro enable of the placed database to their ungated signals and sees
the simulation fail. The three planted faults ``host_control_unmasked``,
``dq_enable_ungated`` and ``pattern_memory_ungated`` are caught by the bench.

2. Flow
-------

Synthesis gave 46,243 cells. The drive-register search of
``flow/post_cts.tcl`` walked back from each DQ pad's enable through buffers
alone, and the new ``scan_en`` gate (``sg13g2_nor2b_1``) would have stopped
it on a cell without a Q pin. It now follows every input through
combinational cells and ends at the ``scan_en`` pad, and on the floorplan
database it found the 44 drive registers (CLE, ALE, eight data bits and the
DQ enable of each site). The tree step then reported::

    [INFO FLW-0970] Branch balance added 98 buffers in 3 rounds
    [INFO FLW-0971] Delay chains on 44 drive registers

Global routing had no overflow (Metal2 31.05%, Metal3 26.26%, Metal4
18.56%, Metal5 9.05%), and detailed routing ended with 0 violations. The
flow's own final report read functional setup at -2.43 ns on the DQ drive
outputs, a figure of its two-corner session, in which the forwarded
``drv_clk`` takes the fast pad delay against slow data. Sign-off times one
corner at a time, and the views' flat reference read +0.730 ns there
(``doc/integration.rst``, section 8.3).

3. Repair stage
---------------

The repair stage (``flow/eco_repair.tcl``) started from functional setup of
-2.448 ns on sign-off's extraction, against -0.733 ns in signoff_3. The
paths ran through cells that the placement estimate had left far over their
slew and capacitance limits, such as a ``sg13g2_nor2_1`` driving 0.5 pF with
a 6.4 ns transition on the response path into ``resp_data[26]``. Its first
electrical round fixed them::

    [INFO FLW-0993] Electrical repair: 292 nets, 201 drivers resized, 91 buffers inserted, 103 pins on port, clock or fixed nets left
    [INFO RSZ-0094] Found 5 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 27 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO FLW-0984] Fast functional hold: delay cells on 166 pins, 0 refused
    [INFO FLW-0993] Electrical repair: 25 nets, 18 drivers resized, 7 buffers inserted, 103 pins on port, clock or fixed nets left
    eco_repair: wrote .../6_1_fill.odb, functional setup -2.448 -> 0.140 ns

Each incremental route ended with 0 violations and no antenna violation.
The stage's table, both columns on sign-off's extraction (slew and
capacitance: core pins over their limits at the slow corner):

========  ======  ===========  ===========  ==========
Mode      Corner  Check        Before       After
========  ======  ===========  ===========  ==========
func      slow    setup        -2.448 ns    +0.140 ns
func      slow    hold         -0.155 ns    +0.177 ns
func      slow    slew         100          0
func      slow    capacitance  53           0
func      fast    setup        +2.612 ns    +2.602 ns
func      fast    hold         -0.051 ns    +0.087 ns
shift     slow    setup        +15.134 ns   +15.139 ns
shift     fast    hold         -0.146 ns    +0.007 ns
capture   fast    hold         -0.146 ns    +0.007 ns
========  ======  ===========  ===========  ==========

The test-mode hold repair stopped short of its 0.1 ns margin (RSZ-0064).
Its last endpoint, the first stage of drain FIFO 0's write-pointer
synchronizer, keeps +0.007 ns in shift and capture at the fast corner.

4. First sign-off run and the clock ECO
---------------------------------------

The first sign-off run on this database failed one item of ``clocks``
before it was stopped: the ``pat_clk`` port registers spread 0.666 ns from
their mean (bar 0.5 ns). Site 1's DQ[0] register arrived at 3.004 ns and
its ALE register at 2.844 ns, against a mean of 2.338 ns (slow). Both hang on
a chain of two resizer buffers (``wire15247``, ``wire15245``) that carries
the south branch 300 um west to site 1's fetch registers, and the same
chain set the latest register of the chip. The project's clock tree report
read a ``pat_clk`` skew of 0.856 ns on that database (limit 0.8 ns).

Every other check that it had run passed, or was open only on the
capacitance tool row: lock, design, size, structure, placement, antenna,
bench, grid, parasitics, slack, corners, equiv, crossings, macros,
constrained, exceptions, sdc, coverage, mutants, gatesim and power. It was
stopped after 19 minutes, so that the chip could be mended and signed off
once, and ``drc``, ``lvs``, ``ir``, ``rtl``, ``routing`` and ``faults`` did
not run on that database.

The clock ECO stage (``make clock-eco``, ``flow/clock_eco.tcl`` with
``flow/clock_moves.txt``) feeds ``wire15245`` from
``clknet_4_0_0_clk_south_3_net`` (2.12 ns) and puts the ALE register on
``clknet_leaf_25_clk_south_3_net``. It moves the two pins, checks the
fanout limit of 8 (3 and 5 loads), routes the touched nets again, repairs
antennas (none found) and writes the final report and GDS once more. It
took 6 minutes at 8 threads with 0 route violations. A trial of the same
stage on a copy of the database, signed off with ``--only
parasitics,slack,clocks,electrical``, gave the following figures. Those
before the stage are the repair stage's own (on sign-off's extraction) and
the stopped run's, and the port register spread is read from sign-off's
clock arrivals (``timing/func/slow_1p08V_125C/sta.tsv``).

===================================  ===========  ===========
Figure (slow unless named)           Before       After
===================================  ===========  ===========
``pat_clk`` port register spread     0.666 ns     0.154 ns
``pat_clk`` skew (own)               0.856 ns     0.688 ns
``pat_clk`` skew, fast (own)         0.433 ns     0.352 ns
``pat_clk`` insertion (own)          3.004 ns     2.837 ns
Worst setup                          +0.140 ns    +0.140 ns
Worst hold, every mode and corner    +0.007 ns    +0.007 ns
===================================  ===========  ===========

5. Sign-off
-----------

The verdict of ``make signoff-checks`` at 9c47c2e, 89 minutes::

    SIGNOFF FAIL blida_tpe (not signed off): 27 passed; failed: drc; open:
    routing, electrical; not applicable: frozen, rebuilt, levels, record

    make signoff: failed: signoff

=================================  ========================================
Check                              signoff_6
=================================  ========================================
lock, design, size, structure      pass
bench, coverage, gatesim           pass, 17 of 17 items (12 runs), 100%
                                   lines and 100% branches, 24 of 24 items
mutants                            pass, 93.3% all (28 of 30), 95.0%
                                   control (19 of 20)
faults                             pass, 18 of 18 planted faults caught
equiv, rtl, crossings              pass; crossings 1,268, of which 856
                                   qualified (request FIFO entries and the
                                   held response) and 256 taken on reason
                                   (return FIFO entries)
placement, macros, grid, antenna   pass
parasitics, corners                pass
slack                              pass, 36 of 36: setup +0.140 ns and hold
                                   +0.007 ns worst, in every mode and corner
clocks                             pass, 16 of 16: port registers of
                                   pat_clk 0.243 ns, host_clk 0.138 ns and
                                   ret_clk 0.239 ns from the mean in func
                                   (bar 0.5), all port registers 0.967 ns
                                   in shift (bar 1.2), clock-pin slew
                                   74.2 ps
constrained, exceptions, sdc       pass
power                              pass, 500.4 mW (346.2 mW in the pads)
ir                                 pass, 0.603% (VSS, 7.23 mV), VDD 0.506%
lvs                                pass, 27 of 27 items
drc                                fail, 863 rules and density: one
                                   window of M2Fil.h (section 7)
goals                              pass, die 9,975,491 um2
electrical                         open, 13 of 19 items: the tool row
routing                            open, 4 of 5 items: the tool row
=================================  ========================================

Worst slack by mode and corner, in ns:

======  ========  ========  ========  ========  ========  ========
Mode    Setup     Hold      Setup     Hold      Setup     Hold
        slow      slow      typical   typical   fast      fast
======  ========  ========  ========  ========  ========  ========
func    +0.140    +0.177    +1.857    +0.135    +2.602    +0.087
shift   +15.139   +0.234    +16.622   +0.074    +17.493   +0.007
======  ========  ========  ========  ========  ========  ========

The setup path of +0.140 ns ends on the configuration bridge's
``bus_valid``, the endpoint of signoff_3's +0.083 ns. The six failing
electrical items are the capacitance items of both modes at the three
corners, each with the 32 DQ pads alone (10.39 pF at slow against the
10 pF range of their tables), and the routing item is the top-layer count
of the 66 bond-pad ports. Both stand in ``signoff/pending`` as faults of
the command, tried again in this run.

6. Own checks
-------------

Every own script of ``make signoff-checks`` passed. Only the sign-off run
itself failed.

=====================================  =========================================
Check                                  Result
=====================================  =========================================
Pad order against the floorplan        pass, 86 pads, equal to doc/pad_order.txt
Scaled IR drop                         pass, VDD 0.633% and VSS 0.753% at 1.25
                                       times (limit 2%)
Utilization, final                     56.71% of the core less the keep-out,
                                       no spare cells
Floorplan targets                      pass, 53.07% starting utilization, 9,536
                                       scan flip-flops on 8 chains of 1,192
Four-state reset simulation            pass, 0 of 64 cycles with an unknown
                                       output
Board load against the pad tables      pass, 10 pF within 10 and 30 pF
Signal layers                          pass, none above Metal5
Keep-out of the sealed GDS             pass, no shape through TopVia1
pat_clk insertion and skew, slow       2.837 ns and 0.688 ns over 8,093 sinks
                                       with the 10 memory pins (limits 3.5,
                                       0.8)
pat_clk insertion and skew, fast       1.260 ns and 0.352 ns
ret_clk insertion and spread, slow     4.515 ns and 0.742 ns over 319 sinks
host_clk insertion and spread, slow    2.183 ns and 0.727 ns over 1,159 sinks
Capture-mode hold, slow and fast       +0.177 ns and +0.007 ns
Scan shift through every chain         pass, 8 chains, 3,704 cycles at 40 ns
DQ and memory enables in shift         pass, 32 DQ output enables and 36
                                       macro enables at 0 through 3,704 cycles
=====================================  =========================================

7. Metal2 density and the second sign-off run
---------------------------------------------

The drc item that failed is one window of the kit's density rule::

    rule/M2Fil.h  1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage
    ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1600.00, 800.00)

The window from (1200, 400) to (2000, 1200) um held 158,409 um2 of
Metal2, 24.75%. A quarter of it lies under the SRAMs of sites 2 and 3,
which take no fill and hold about 38% Metal2 of their own. In its logic
tiles the routing covers 9 to 13% but leaves free area only in strips a
few tracks wide, where no 3.0 um square of the 3.6 um pattern fits, and
``flow/seal_fill.py`` kept its 1.0 um squares 0.6 um off every edge of the
free area, which left 2 to 8% fill in most of those tiles. The band is
needed only along tiles of other square sizes, whose squares may stand at
the border, since the free area already keeps 0.42 um from drawn metal.
With the band taken there alone (commit 2290ec4), the same GDS gets
71,946 um2 of Metal2 fill in that window in place of 51,596, 27.9% in all.
A trial that kept the band and put the small squares on 16 grid shifts in
place of 4 added 19 squares over the whole chip. The kit's density deck,
run alone on the GDS sealed with the new fill (4 threads, 14 minutes),
reported no marker, the maximum densities and slit rules included.

Run signoff_7 sealed the same routed database again with this fill and ran
``make signoff-checks`` at 2290ec4 (91 minutes with the seal)::

    SIGNOFF OPEN blida_tpe (not signed off): 28 passed; open: routing,
    electrical; not applicable: frozen, rebuilt, levels, record

    make signoff: every check passed

``drc`` passed (863 rules and density, no marker counted; the Pad.fR
markers of the kit's pad cells are noted by the command and not counted),
and every other figure of the sign-off run equals signoff_6's: setup
+0.14043 ns, hold +0.00725 ns, 500.38 mW, IR 0.603%, LVS 27 of 27, faults
18 of 18. Every own check passed again, the keep-out of the new GDS
included. The timing summary was generated from this run.

8. Not done and weak points
---------------------------

- The layout has no spare cells. Release 1.1's 517 spares came with its
  ECO, which is not part of the build.
- Shift and capture hold at the fast corner is +0.007 ns at the first
  stage of drain FIFO 0's write-pointer synchronizer. The repair stage's
  test-mode hold round stopped short of its 0.1 ns margin (RSZ-0064).
- The runs were made in stages from a clone brought forward, as the table
  at the top gives, not as one ``make signoff``. No single ``make signoff``
  has run at the release commit.
- The clock ECO's moves are a list of instance and net names that this
  run's flow gives. The stage checks that each exists and that no net
  passes 8 loads, and it stops otherwise, but a flow that names its
  buffers differently needs a new list.

