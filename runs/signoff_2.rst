.. ============================================================================
.. signoff_2.rst    Second make signoff from a clean checkout
.. ============================================================================

Second make signoff from a clean checkout
=========================================

Run signoff_2 is one ``make signoff NUM_CORES=8`` on a fresh clone of commit
ff2bba9, with ``build/`` linked to an empty folder, followed by ``make
views``. It rebuilt the chip from the frozen RTL through the routed-chip
repair stage, the renaming stage and the seal ring and fill in 105 minutes.
Its sign-off run was then killed by the kernel's out-of-memory killer after
about 20 minutes, during LVS, because a second sign-off run had been started
beside it and the two layout-versus-schematic jobs needed 25 GB between them.
Every check that had finished by then is kept below, marked signoff_2.

The sign-off command was therefore run again, alone on 8 cores and with
``--record``, on the same layout from a clone of commit f5460c8 whose
``build/`` links to signoff_2's results and sealed GDS. That commit differs
from ff2bba9 only in ``signoff/pending`` and in documents, so the layout is
the one that ``make signoff`` builds from it. That run is called
signoff_2r, and ``runs/signoff.csv`` was written by it.

1. Changes since signoff_1
--------------------------

- Shift inputs take the tester timing set, 9 to 11 ns after the pat_clk
  edge, which the specification's limits now give.
- Tie cells are split one for each load after placement, and every tie,
  and every multiplexer whose two data inputs are tied, is moved onto the
  memory pin that it drives (runs/place_cts_dev2.rst).
- ret_clk is built as a balanced tree from its mux at the centre of the
  cross, with the trunk's end as its test feed, and branch balance leaves
  alone a group whose root stands above another's.
- The repair stage reads sign-off's own parasitics and the flow's cell
  views, repairs fast functional hold in a session of its own, and works with
  0.1 ns hold and setup margins (runs/eco_signoff_parasitics.rst).

2. Flow
-------

Global routing had no overflow (Metal2 30.4%, Metal3 26.0%, Metal4 18.1%,
Metal5 8.9%), and detailed routing and the repair stage's incremental route
ended with 0 violations and 0 antenna violations. The repair stage's table,
both columns on sign-off's parasitics:

========  ======  =====  ===========  ==========
Mode      Corner  Check  Before (ns)  After (ns)
========  ======  =====  ===========  ==========
func      slow    setup  -0.733       +0.113
func      slow    hold   -0.136       +0.226
func      fast    setup  +2.699       +2.679
func      fast    hold   -0.072       +0.054
shift     slow    setup  +15.347      +15.317
shift     fast    hold   -0.072       +0.054
capture   fast    hold   -0.072       +0.054
========  ======  =====  ===========  ==========

::

    [INFO RSZ-0034] Found 111 slew violations.
    [INFO RSZ-0036] Found 123 capacitance violations.
    [INFO RSZ-0038] Inserted 94 buffers in 204 nets.
    [INFO RSZ-0032] Inserted 146 hold buffers.
    [INFO FLW-0984] Fast functional hold: delay cells on 209 pins, 0 refused
    [INFO FLW-0980] Repair added 526 cells and resized or moved 64
    eco_repair: wrote .../6_1_fill.odb, functional setup -0.733 -> 0.113 ns

Before the repair the worst setup path ran into site 1's pattern memory
``A_REN`` through the site's register logic and the top-level gates that
feed the memory's enables.

3. Sign-off
-----------

Sign-off's slack equals the repair stage's figures to the last digit. The
checks of signoff_2r are listed in the following table.

=================================  ========================================
Check                              signoff_2r
=================================  ========================================
lock, design, size, structure      pass
bench, coverage, gatesim           pass, 16 of 16 items, 99.9% lines and
                                   99.7% branches
mutants                            pass, 96.7% all, 95.0% control
equiv, rtl, crossings              pass
placement, macros, grid, antenna   pass
parasitics, corners                pass
slack                              pass, 36 of 36: setup +0.113 ns and hold
                                   +0.054 ns worst, in every mode and corner
clocks                             pass: port registers of ret_clk 0.283 ns
                                   from the mean in func (bar 0.5), all
                                   port registers 0.323 ns in shift (bar
                                   1.2), clock-pin slew 73.9 ps
constrained, exceptions, sdc       pass
power                              pass, 500.0 mW (346.2 mW in the pads)
ir                                 pass, 0.607% (VSS, 7.29 mV)
lvs                                pass, 27 of 27 items
drc                                pass, 863 rules and density, no marker
goals                              pass
electrical                         open, 11 of 19 items
routing                            open, 4 of 5 items (tool row)
=================================  ========================================

The slew item fails at the slow corner on 7 pins, in func and shift (worst
2.786 ns at bank 2's ``addr_q[3]`` D against 2.507 ns). The capacitance items
fail on 13 core nets at the slow corner, 3 at typical and 1 at fast (worst
0.395 pF against 0.300 pF), and on the 32 DQ pads, which the check charges
with the pad's own 0.37 to 0.39 pF pin capacitance on top of the 10 pF board
load and holds to the 10 pF range of the pad's tables. The output-only pads
are held to their tables too, which run to 30 pF, and pass. The routing item
is the tool row on the bond-pad pins.

The verdict of signoff_2r:

::

    SIGNOFF OPEN blida_tpe (not signed off): 27 passed; open: routing,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

The checks of signoff_2 that had finished before it was killed gave the
same result, except that its slack and clocks checks failed only on the
rows of ``signoff/pending`` under which nothing failed any more.

The one-cycle allocation path, from the merge queue heads through the
allocator and crossbar to the bank input registers and back into the
queues, has +0.210 ns at the slow corner (the grants back into the queues),
and the bank input registers reach the bank pins with +7.130 ns. Each stage
of the halt path, from the capacity controller's comparison of W with T2 to
every engine's issue logic, has at least +6.318 ns. Both are listed in full
in the timing summary, generated from signoff_2r by ``make timing-summary``.

4. Own checks
-------------

The own checks ran in signoff_2's ``make signoff`` after its sign-off run had
been killed.

=====================================  =========================================
Check                                  Result
=====================================  =========================================
Floorplan targets                      pass, 53.06% starting utilization
Pad order against the floorplan        pass, 86 pads
Keep-out of the sealed GDS             pass, no shape through Metal5
pat_clk insertion and skew, slow       2.944 ns and 0.630 ns (limits 3.5, 0.8)
pat_clk insertion and skew, fast       1.291 ns and 0.301 ns
ret_clk insertion and spread, slow     3.638 ns and 0.759 ns over 319 sinks
host_clk insertion and spread, slow    2.338 ns and 0.684 ns over 1,159 sinks
Capture-mode hold, slow and fast       +0.226 ns and +0.054 ns
Scan shift through every chain         pass, 8 chains, 3,704 cycles at 40 ns
Four-state reset simulation            pass
Board load against the pad tables      pass, 10 pF within 10 and 30 pF
Signal layers                          pass, nothing above Metal5
Scaled IR drop                         failed to run: signoff_2 wrote no report
=====================================  =========================================

The scaled IR check was run afterwards on signoff_2r's report: VDD 0.470%
and VSS 0.607% at the power-virus power, 0.587% and 0.759% at 1.25 times
(limit 2%). ``make views`` wrote every view from signoff_2's database (GDS,
LEF, Liberty and SPEF per corner, both netlists, both mode SDCs). The views
were not read back or compared with flat timing on this run; that comparison
stands for signoff_1 in the integration notes.

5. Not closed
-------------

Seven slew and 13 capacitance misses at the slow corner remain on long
spine nets. The repair stage saw 111 slew and 123 capacitance misses on
sign-off's parasitics and buffered them with a 20% margin, and the
incremental route of the 1,286 changed nets then made some nets longer than
the placement estimate that the stage had used for them. A second round of
the stage, on the rerouted database, was not run.
