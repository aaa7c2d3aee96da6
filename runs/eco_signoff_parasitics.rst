.. ============================================================================
.. eco_signoff_parasitics.rst    Repair stage on sign-off's parasitics
.. ============================================================================

Repair stage on sign-off's parasitics (eco_s1)
==============================================

On signoff_1 the routed-chip repair stage reported functional setup of
+0.255 ns at the slow corner, and sign-off then read -0.220 ns on the same
database. The stage extracted the chip with the kit's pattern rules but
without the via resistances and corner scaling that sign-off applies, and it
read the kit's standard-cell Liberty, where sign-off reads the flow's copy of
the views. The stage therefore stopped its setup repair on a path that it
believed met.

1. Change
---------

The stage now asks sign-off's own parasitics check for the SPEF of the
database at hand (``signoff run --only parasitics`` with the result folder
laid out by links), once before and once after the repair, and every session
reads the standard cells from the flow's views. A measuring session of one
mode and one corner then reproduced sign-off exactly on signoff_1's final
database:

==============================  ==============  ==============
Figure on signoff_1             Stage, before    Sign-off
==============================  ==============  ==============
Setup, func, slow               -0.220 ns        -0.220 ns
Hold, func, fast                -0.052 ns        -0.052 ns
==============================  ==============  ==============

The kit's Liberty with sign-off's SPEF still read -0.379 ns and -0.067 ns, so
both changes are needed. The repair session reads the slow SPEF into the
slow scenes and the fast SPEF into the fast scenes (``read_spef -corner``).

Forwarded clocks take mixed latencies with two corners loaded, so the
functional mode's fast corner stays out of the repair session. Its session
of one corner lists every pin short of the 0.1 ns hold margin, and the repair
session puts a delay cell sized to the shortfall in front of each (an output
port gets it at its pad's input), and takes it out again if the pin's setup
at the slow corner falls under the 0.1 ns guard. The hold margin of the other
scenes went from 0.05 to 0.1 ns.

2. Result
---------

The stage ran on a copy of signoff_1's renamed database (run eco_s1, with a
setup margin of 0.05 ns, before the margin was raised to 0.1 ns). Its
comparison table, both columns on sign-off's parasitics:

========  ======  =====  ===========  ==========
Mode      Corner  Check  Before (ns)  After (ns)
========  ======  =====  ===========  ==========
func      slow    setup  -0.220       -0.009
func      slow    hold   +0.048       +0.152
func      fast    hold   -0.052       +0.073
shift     fast    hold   -0.006       +0.073
capture   fast    hold   -0.006       +0.073
========  ======  =====  ===========  ==========

::

    [INFO RSZ-0094] Found 5 endpoints with setup violations.
        final | ... |    0.066 | ... | u_core/u_host_link.u_transmitter/read_body_q\[46\]$_DFFE_PN0P_/D
    [INFO RSZ-0032] Inserted 19 hold buffers.
    [INFO FLW-0984] Fast functional hold: delay cells on 93 pins, 0 refused
    eco_repair: wrote .../6_1_fill.odb, functional setup -0.220 -> -0.009 ns

The setup repair left +0.066 ns before routing, and the rerouted nets took
0.075 ns of it, which is why the margin is now 0.1 ns. Slew and capacitance
were not measured on this run, and sign-off was not run on its output.
