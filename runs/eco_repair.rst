.. ============================================================================
.. eco_repair.rst    Routed-chip repair stage on route_5
.. ============================================================================

Routed-chip repair stage on route_5
===================================

The routed run route_5 missed functional setup at the slow corner by
6.90 ns in sign-off. The worst path ran from a site's ``pattern_data_q``
through the top-level OR of the register read data into the bridge's
response register. Its 2-input NOR drove 0.63 pF with an 8.0 ns slew. The
net's driver and loads are 0.73 mm apart in the spine, but the global router
took it about 1 mm east round the crowded spine and back, 3.6 mm in all. The
repair after global routing had left such nets without buffers, and sign-off
found 542 slew and 253 capacitance misses on them.

1. Stage
--------

``flow/eco_repair.tcl`` (``make eco``) works on the renamed routed database.
It extracts it with the flow's rules, reads every figure in sessions of one
mode and one corner, and repairs in one session that holds shift and capture
at both corners and the functional mode at the slow corner, on the extracted
SPEF. The order within the session matters, and each step below was forced
by a failure seen on this database.

- Fillers are removed before the parasitics are read. Removing them after
  ``read_spef`` left the estimator inconsistent, and ``repair_design`` then
  stopped with EST-0104.
- ``repair_design`` (20% slew and capacitance margins) and
  ``repair_timing -setup -skip_buffer_removal`` run first, then the hold
  repair and the delay cells on short scan inputs. The nets of the bond pads
  are set dont_touch for the session.
- The incremental global route starts only after every repair, since the
  resizer also refused to work on extracted parasitics once it had started
  (EST-0104). Every net whose pins changed, and every net of a resized cell,
  is marked for it by taking one pin off and on again. A pin of a dont_touch
  cell is never used for that (ODB-0370).
- Unchanged cells are locked for legalization, the wires of every changed
  net are removed, and the stage ends with the incremental global route,
  detailed route, antenna repair, fill and ``global_connect``.

The stage writes its database only if functional setup at the slow corner
is no worse than before. ``make eco`` then writes the final report and GDS
again from it.

2. Result
---------

Run on ``6_final_named.odb`` of route_5 with 8 threads, the stage took
about 35 minutes. It inserted 291 buffers and resized 113 cells for 246 slew
and 215 capacitance misses, added 13 hold buffers, and changed 1,086 nets.
The detailed route ended with 0 violations and 0 antenna violations. The
figures from the stage's own sessions (flow extraction rules) are listed in
the following table.

==============  =============  =============  ===============================
Mode, corner    Before (ns)    After (ns)     Worst endpoint after
==============  =============  =============  ===============================
func slow       -5.358 setup   -0.371 setup   bridge ``resp_data[26]``
func slow       -0.180 hold    +0.058 hold    return FIFO 3 ``entry_q[32]``
func fast       -0.068 hold    -0.069 hold    ``host_tx_valid`` output
shift fast      -0.070 hold    -0.049 hold    return FIFO 3 ``entry_q[32]``
capture fast    -0.070 hold    -0.049 hold    return FIFO 3 ``entry_q[32]``
==============  =============  =============  ===============================

The shift hold miss of 1.69 ns on the return capture does not show in this
table, because the shift constraints of this run timed the tester's inputs
from a drive edge at a quarter period, with a minimum delay of 10 ns. That
was taken back after the release run, since sign-off's sdc check holds every
input's minimum delay to at most 0 ns, and the miss is open again.

3. Open
-------

- One read-data path still misses setup by 0.371 ns at the slow corner,
  because the rerouted net is still taken round the spine.
- Fast-corner hold is not closed on 17 functional and 8 test-mode endpoints
  (worst -0.069 ns). The repair session reads the SPEF once, and it is not
  known from this run whether its fast scenes used it or placement
  estimates.
- These figures are the stage's own. No sign-off run has read this database.
