.. ============================================================================
.. signoff_3.rst    Release run: make signoff from a clean checkout
.. ============================================================================

Release run: make signoff from a clean checkout (signoff_3)
===========================================================

Run signoff_3 is one ``make signoff NUM_CORES=8 SIGNOFF_CORES=12`` on a
fresh clone of commit ddb71f8, with ``build/`` linked to an empty folder.
Beside it ran run eco_e1 (6 threads) and a CI dry run (4 threads) during the
flow and the repair stage, and ``make views`` (one thread) during the
sign-off run; no second sign-off run was started. It rebuilt the chip
from the frozen RTL to the sealed GDS, ran the sign-off command with
``--record`` and every own script of the target, and took 3 hours 27
minutes. ``make views`` and ``make views-check`` (commit c1ccaa5, on this
run's views), ``make timing-summary RUN=signoff_3`` and ``make ir-maps``
ran on its results afterwards. ``runs/signoff.csv`` was written by its
sign-off run. This is the run behind release 1.0.

1. Changes since signoff_2
--------------------------

- The routed-chip repair stage strengthens the drivers of nets that
  sign-off's extraction puts within 20% of their slew or capacitance limit,
  in sessions of its own, once before the repair session and once on the
  repaired chip, each followed by an incremental route and a new extraction
  (runs/eco_electrical.rst).
- ``signoff/pending`` holds only the two rows that are faults of the
  command.

The flow up to the repair stage is unchanged, and its routed database
gave the same figures as signoff_2's to the last digit.

2. Flow
-------

The flow took 57 minutes to the routed database. Global routing had no
overflow (Metal2 30.40%, Metal3 25.99%, Metal4 18.07%, Metal5 8.85%), and
detailed routing ended with 0 violations. The repair stage took 72 minutes;
each of its three incremental routes ended with 0 violations and 0 antenna
violations::

    [INFO FLW-0993] Electrical repair: 257 nets, 180 drivers resized, 77 buffers inserted, 102 pins on port, clock or fixed nets left
    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0036] Found 18 capacitance violations.
    [INFO RSZ-0038] Inserted 45 buffers in 40 nets.
    [INFO RSZ-0032] Inserted 113 hold buffers.
    [INFO FLW-0984] Fast functional hold: delay cells on 209 pins, 0 refused
    [INFO FLW-0993] Electrical repair: 16 nets, 10 drivers resized, 6 buffers inserted, 102 pins on port, clock or fixed nets left
    eco_repair: wrote .../6_1_fill.odb, functional setup -0.733 -> 0.083 ns

The stage's table, both columns on sign-off's extraction (slew and
capacitance: core pins over their limits at the slow corner):

========  ======  ===========  ===========  ==========
Mode      Corner  Check        Before       After
========  ======  ===========  ===========  ==========
func      slow    setup        -0.733 ns    +0.083 ns
func      slow    hold         -0.136 ns    +0.214 ns
func      slow    slew         55           0
func      slow    capacitance  66           0
func      fast    setup        +2.699 ns    +2.691 ns
func      fast    hold         -0.072 ns    +0.083 ns
shift     slow    setup        +15.347 ns   +15.882 ns
shift     fast    hold         -0.072 ns    +0.083 ns
capture   fast    hold         -0.072 ns    +0.083 ns
========  ======  ===========  ===========  ==========

The figures are those of run eco_e1, which ran the same stage on
signoff_2's routed input with 6 threads in place of 8.

3. Sign-off
-----------

The verdict::

    SIGNOFF OPEN blida_tpe (not signed off): 27 passed; open: routing,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

=================================  ========================================
Check                              signoff_3
=================================  ========================================
lock, design, size, structure      pass
bench, coverage, gatesim           pass, 16 of 16 items, 99.9% lines and
                                   99.7% branches, 22 of 22 items
mutants                            pass, 96.7% all, 95.0% control
equiv, rtl, crossings              pass
placement, macros, grid, antenna   pass
parasitics, corners                pass
slack                              pass, 36 of 36: setup +0.083 ns and hold
                                   +0.083 ns worst, in every mode and corner
clocks                             pass, 16 of 16: port registers of
                                   ret_clk 0.284 ns, pat_clk 0.280 ns and
                                   host_clk 0.021 ns from the mean in func
                                   (bar 0.5), all port registers 0.322 ns
                                   in shift (bar 1.2), clock-pin slew
                                   74.0 ps
constrained, exceptions, sdc       pass
power                              pass, 500.0 mW (346.2 mW in the pads)
ir                                 pass, 0.607% (VSS, 7.29 mV), VDD 0.471%
lvs                                pass, 27 of 27 items
drc                                pass, 863 rules and density, no marker
goals                              pass, die 9,975,491 um2
electrical                         open, 13 of 19 items: the tool row
routing                            open, 4 of 5 items: the tool row
=================================  ========================================

Worst slack by mode and corner, in ns:

======  ========  ========  ========  ========  ========  ========
Mode    Setup     Hold      Setup     Hold      Setup     Hold
        slow      slow      typical   typical   fast      fast
======  ========  ========  ========  ========  ========  ========
func    +0.083    +0.214    +1.954    +0.142    +2.691    +0.083
shift   +15.882   +0.214    +17.065   +0.142    +17.733   +0.083
======  ========  ========  ========  ========  ========  ========

The slew items pass at every corner. The six failing electrical items are
the capacitance items of both modes at the three corners, each with the 32
DQ pads alone (10.39 pF at slow against the 10 pF range of the pad's tables:
the 10 pF board load plus the pad's own pin capacitance); no core net is
over its limit. The routing item is the top-layer count of the 66 bond-pad
ports. Both stand in ``signoff/pending`` as faults of the command, with
``scripts/pad_load.py`` and ``scripts/signal_layers.tcl`` standing in.

The setup path of +0.083 ns runs from the host request FIFO's read pointer
in the configuration bridge to ``bus_valid``; signoff_2 had +0.113 ns on the
same endpoint.

The one-cycle allocation path has +0.241 ns at the slow corner (the grants
back into the queues; +0.210 ns on signoff_2r), and the bank input
registers reach the bank pins with +7.151 ns. Each stage of the halt path
has at least +6.361 ns (+6.318 ns on signoff_2r). Both are listed in full in
the timing summary, generated from signoff_3 by ``make timing-summary``.

4. Own checks
-------------

Every own script of ``make signoff`` passed ("make signoff: every check
passed").

=====================================  =========================================
Check                                  Result
=====================================  =========================================
Pad order against the floorplan        pass, 86 pads, equal to doc/pad_order.txt
Scaled IR drop                         pass, VDD 0.588% and VSS 0.759% at 1.25
                                       times (limit 2%)
Floorplan targets                      pass, 53.06% starting utilization
Four-state reset simulation            pass, 0 of 64 cycles with an unknown
                                       output
Board load against the pad tables      pass, 10 pF within 10 and 30 pF
Signal layers                          pass, 59,312 nets, none above Metal5
Keep-out of the sealed GDS             pass, no shape through TopVia1
pat_clk insertion and skew, slow       2.964 ns and 0.636 ns over 8,089 sinks
                                       with the 10 memory pins (limits 3.5,
                                       0.8)
pat_clk insertion and skew, fast       1.297 ns and 0.301 ns
ret_clk insertion and spread, slow     3.644 ns and 0.770 ns over 319 sinks
host_clk insertion and spread, slow    2.352 ns and 0.702 ns over 1,159 sinks
Capture-mode hold, slow and fast       +0.214 ns and +0.083 ns
Scan shift through every chain         pass, 8 chains, 3,704 cycles at 40 ns
=====================================  =========================================

5. Views
--------

``make views`` wrote every view from this run's database in about 90
seconds, and ``make views-check`` read them back (doc/integration.rst,
section 8.3). The flat reference gave sign-off's worst setup and hold at
every corner; the models read the output budgets up to 0.14 ns
pessimistic, the host input budgets up to 0.44 ns optimistic, and carry no
arc on the DQ pins.
