.. ============================================================================
.. signoff_1.rst    First make signoff from a clean checkout
.. ============================================================================

First make signoff from a clean checkout
========================================

Run signoff_1 is one ``make signoff NUM_CORES=8`` on a fresh clone of commit
a189d30, with ``build/`` linked to an empty folder. It rebuilt the chip from
the frozen RTL through synthesis, floorplan, placement, the clock trees,
global and detailed routing, the routed-chip repair stage, the renaming
stage, the seal ring and fill, and then ran ``signoff run --record`` on 12
cores and the project's own scripts. The whole run took 172 minutes.
``runs/signoff.csv`` was written by that sign-off run (``--record``).

1. Flow
-------

The flow's figures were the same as those of the development run route_6
to the last digit: global routing without overflow, 0 router violations,
and the repair stage took functional setup at the slow corner from -1.085
to +0.255 ns on its own sessions. The layout and congestion pictures of the
sealed chip are ``signoff_1.png`` and ``signoff_1_congestion.png``.

2. Sign-off
-----------

The command's verdict was::

   SIGNOFF FAIL blida_tpe (not signed off): 22 passed; failed: drc, sdc,
   record; open: routing, slack, clocks, electrical

``drc`` and ``record`` failed only because their pending rows had nothing
left to cover: the kit's 863 rules and density found no marker on the
sealed GDS (1,244 Pad.fR markers inside the kit's pad cells are not counted
by the command), and the record was written for the first time. Both rows
are removed. The main figures are listed in the following table.

=======================================  ==================================
Figure                                   signoff_1
=======================================  ==================================
Setup, func slow / typical / fast        -0.220 / +2.179 / +2.873 ns
Hold, func slow / fast                   +0.048 / -0.052 ns
Setup and hold, shift slow               +14.19 / +0.048 ns
Hold, shift fast                         -0.006 ns
pat_clk insertion and skew (own)         2.885 and 0.688 ns slow, 1.294 and 0.353 ns fast
Static IR drop (VDD, VSS)                0.49% and 0.60%, 7.2 mV
IR drop at 1.25 times (own)              0.61% and 0.75%
Power, workload at typical               500.6 mW, 346.2 mW of it in the pads
Placed cells, cell area                  59,781 and 1,114,355 um2
DRC (kit's decks), LVS, antenna          clean, pass, pass
=======================================  ==================================

The own scripts passed for utilization (53.06%), the floorplan targets, the
four-state reset simulation (0 of 64 cycles with an unknown output), signal
layers, the keep-out on the final GDS, the clock tree and the scan shift
through 8 chains of 1,191 or 1,192 flip-flops. The capture-mode timing
script failed with -0.025 ns of hold at the fast corner.

3. Shift constraints
--------------------

The sdc check failed on the shift constraints of a189d30, which gave the
tester's inputs a minimum delay of 10 ns (a drive edge at a quarter period).
The check holds every input's minimum to at most 0 ns, so commit 7b10b82
returned it to 0 ns. The same layout was then judged with those constraints
(``signoff run --only slack,sdc,clocks,electrical,constrained,exceptions``).
The sdc, constrained and exceptions checks passed, and the shift hold miss
on the return capture came back at -1.66 ns slow, -1.10 ns typical and
-0.78 ns fast (39 to 59 endpoints, all from the DQ inputs). The other
figures were unchanged. That partial run is no sign-off, and no full run has
read the constraints of 7b10b82.

4. Not closed
-------------

Every miss is listed in the pending file with its figure: the host-domain
setup path, fast-corner hold on one bank pin and the host outputs, shift
hold on the return capture, 48 slew misses on long drain FIFO write data
and tied BIST inputs, the pads' board load, the return clock's port-register
spread, capture-mode hold and the routing tool row.
