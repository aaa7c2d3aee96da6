.. ============================================================================
.. route_6.rst    Development run with the repair stage, to GDS
.. ============================================================================

Development run with the repair stage, to GDS
=============================================

Run route_6 took the frozen RTL (5208d00) from synthesis to a sealed GDS in
``build/dev`` with the flow changes that followed route_5, ahead of the
release run from a clean checkout. It is a development run. Its floorplan
and placement ran with the working tree of commit c407db2, whose
``pad_straps.tcl`` was being changed at the time, and its rows were filled
with sg13g2_fill_1 and _2 until the repair stage filled them again with the
four fill cells. Its figures show what the changes gained, and the release
run is the one of record.

1. Changes since route_5
------------------------

- Shift constraints timed the tester's inputs from its drive edge, a
  quarter period after ``pat_clk``, for both the minimum and the maximum
  delay. This was taken back after the release run, whose sdc check failed
  it (a minimum input delay must be at most 0 ns).
- The south clock band ends at the top of the south pattern memories, so
  that site 1's fetch and drive registers join the west branch.
- Clock nets over the fanout limit of 8 are split after the tree (10
  buffers on 5 nets).
- Every repair keeps 20% of the slew and capacitance limits.
- The routed-chip repair stage (``make eco``) runs on the renamed routed
  database (record "Routed-chip repair stage on route_5").

2. Results
----------

Stage times on 8 threads, from the flow's logs, were 4.6 minutes for
placement repair, 4.3 for the tree, 15.4 for global routing (no overflow)
and 33.8 for detailed routing (0 violations). The repair stage ran on 6
threads. The functional slow-corner figures from the stage's own sessions
and from sign-off (``--only slack,electrical,clocks`` on the repaired
database) are listed in the following table.

==================================  ===========  ===========  ===========
Figure                              Routed       Repaired     Sign-off
==================================  ===========  ===========  ===========
Setup, func slow (ns)               -1.085       +0.255       -0.220
Hold, func slow (ns)                -0.193       -0.051       +0.048
Hold, func fast (ns)                -0.053       -0.053       -0.052
Hold, shift fast (ns)               -0.057       +0.002       -0.006
==================================  ===========  ===========  ===========

Sign-off's worst setup path runs from the response crossing's
``resp_valid`` to the host transmitter's ``read_body_q[62]`` (3 endpoints,
0.356 ns in all). The fast hold misses are ``host_tx_valid`` against the
forwarded ``host_tx_clk`` (-0.052 ns, 6 ports) and one bank write data pin
(-0.006 ns). The pat_clk port registers now lie within the port-skew bar.
The return clock's port registers spread by 0.88 ns in func (site 3's
return capture), and by 3.16 ns in shift, where the return branch hangs
from the pat_clk tree through its test mux.

Sign-off's electrical check still finds 48 slew misses at the slow corner.
The worst are the write data of drain FIFO 0 (5.3 ns into ``A_DIN[28]``,
whose multiplexer was placed 1.3 mm away beside the west sites) and the
tied BIST inputs of the banks, whose tie cells stand up to 0.8 mm from their
pins. The repair does not buffer constant nets. The pads' loads exceed their
tables' 10 pF range by the pad's own input capacitance (10.39 pF).

The kit's density deck, run directly on the sealed GDS, found no marker:
GatPoly 16.53% (at least 15%), Activ 37.41%, Metal1 to Metal5 38.8% to
43.7%, TopMetal1 47.1% and TopMetal2 39.4%.

3. Not run
----------

No DRC main rules, LVS, IR or full sign-off run read this GDS.
