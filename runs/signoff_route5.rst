First sign-off run on the routed chip
=====================================

The first routed database (route_5, ``route_first.rst``) was taken to the
sign-off command in three parts: the function, logic, timing, layout and
project groups, then power and IR again with the feed points written for the
3,158 um die, and the decks on the sealed GDS. The RTL was at commit 4956b6a
and later (the C3 stage and ``MERGE_DEPTH`` 4), the flow at efeef36.

1. Netlist names
----------------

The first attempt stopped every check that reads the final netlist::

   ERROR: Cannot add cell `\clk_balance_1' because a signal with the same name was already created

The clock scripts had given each added buffer and its output net one name,
which a Verilog netlist cannot hold. ``flow/eco_names.tcl`` renamed the 280
clashing nets of ``6_final.odb`` into ``6_final_named.odb``, which changes no
cell, wire or via, and the clock scripts now name their nets apart. With it,
gatesim, equiv, rtl, structure, crossings, parasitics and power ran and
passed.

2. Results
----------

The figures of the run are given in the following table.

==================================  =======================================
Figure                              route_5
==================================  =======================================
Cells (synthesized, logic)          46,170 / 43,182
Placed cells, utilization           59,023, 55.5% of the core
Core / die                          2,432.64 / 3,158.40 um square
Router violations, opens, shorts    0, 0, 0
Antenna                             pass
Setup, func slow / typ / fast       -6.90 / +0.42 / +2.84 ns
Hold, func slow / fast              -0.10 / -0.072 ns
Hold, shift slow / fast             -1.69 / -0.82 ns
Setup, shift slow                   +14.57 ns
pat_clk insertion / skew (own)      3.24 / 1.054 ns slow, 1.48 / 0.56 ns fast
Power at the workload               499.6 mW, of which pads 346.2, macros 46.4
Scan shift simulation               pass, 8 chains, 3,704 cycles at 40 ns
Capture-mode hold (own)             -0.129 ns slow, -0.088 ns fast
Static IR drop, VDD / VSS           0.47 / 0.62% (7.5 mV) at the workload power, limit 1.6%
IR drop at 1.25 times (own)         0.59 / 0.78%, limit 2%
GDS keep-out (own)                  0 shapes on every layer through Metal5
Signal wiring above Metal5 (own)    none
==================================  =======================================

The worst setup path carries a site's register read data to the bridge::

   -6.902  u_core/g_site[0].u_site.u_registers/pattern_data_q$_DFF_PN0_/Q
           -> u_core/u_config_bridge.u_response_crossing.resp_data[26]$_DFFE_PN0P_/D

At placement, with ideal clocks, the same path had -0.10 ns. After routing it
crosses about 2 mm through the OR of every responder's ``bus_rdata`` in the
core's top level, where a ``nor2_1`` drives 0.57 pF with a 7.2 ns slew. The
fix is a register stage on that path in the RTL, and a repair after global
routing with slew and capacitance margins. The same unbuffered long wires
give most of the slew and capacitance misses of the electrical check.

Shift hold fails on the DQ inputs into the return capture, which test mode
puts on ``pat_clk``. The test-mode hold ECO stage (``eco_test_hold.rst``)
repairs such paths, but it is not yet a stage of the flow, so route_5 does
not have it.

3. Decks
--------

LVS of the sealed and filled GDS passed every item in 52 minutes, with the
kit's macros and pads as black boxes. The density deck read::

   GatPoly    Density % = 14.08%  [Min = 15.00%]
   Metal2     Density % = 36.13%  [Min = 35.00%,  Max = 60.00%]

and flagged one local Metal2 window, (1200, 400) to (2000, 1200) um, at
24.51% against 25%. The placed chip had passed density with 16.47% GatPoly,
since the front-end fill could then use the empty rows. On the routed chip
filler cells fill every row, and the fill goes only outside them. The Metal2
fill target was raised from 40 to 45% (commit "Raise the Metal2 fill
target"), and a second deck run on that GDS had not finished at the stop.
GatPoly needs cells with poly in the rows, such as decap cells placed ahead
of detailed routing, which the closing notes of the sign-off command say
stay clean on this kit.

4. Not checked
--------------

Of the extra rules, one part flagged 26 markers: the 40 um straps that join
the supply pads to the core ring have no slits (``Slt.c.TM1`` 2,
``Slt.c.TM2`` 6), and metal fill stands too close to drawn metal in 18
places (``M2Fil.b`` 13, ``M3Fil.b`` 5). Four other parts found nothing. The
main rules had not finished at the stop. No full
sign-off run in one piece, and no ``make signoff`` from a clean checkout,
has run yet, so ``runs/signoff.csv`` holds no record.
