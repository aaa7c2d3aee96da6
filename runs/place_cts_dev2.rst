.. ============================================================================
.. place_cts_dev2.rst    Constant memory inputs, host region, ret_clk tree
.. ============================================================================

Constant memory inputs, host region and ret_clk tree (dev2)
===========================================================

Development run dev2 took the frozen RTL through placement and the clock
tree four times, to judge three changes before the release run. Figures are
read on the placed or clock-tree database with placement parasitics at the
slow corner, so they stand for trends and not for sign-off.

1. Constant memory inputs
-------------------------

Sign-off's 48 slew misses on signoff_1 were all on constant nets. A drain
FIFO write data bit whose two multiplexer inputs are both tied stood 1.3 mm
from its memory pin (5.3 ns into ``A_DIN[28]`` of drain FIFO 0), and the
banks' BIST inputs had tie cells up to 0.56 mm away, some shared by several
pins. The repair does not buffer such nets. After the stock electrical
repair of the placed netlist, ``flow/place_repair.tcl`` now splits every tie
into one tie for each load, moves each tie cell, and each multiplexer whose
data inputs are both tied (with its two ties), onto the memory pin that it
drives, and runs the electrical repair again before setup repair.

The first version also moved any cell with one free input. It moved an
inverter onto site 1's ``A_WEN``, which only moved the long wire to its
input. The rule now takes a cell only when every input is tied, or when it
is a multiplexer whose free input is its select:

::

    [INFO RSZ-0042] Inserted 1691 tie sg13g2_tielo instances.
    [INFO RSZ-0042] Inserted 1202 tie sg13g2_tiehi instances.
    [INFO FLW-0990] Moved 2190 constant drivers of memory pins onto their pins

2. Host strip region (taken out)
--------------------------------

The -0.220 ns setup miss of signoff_1 runs from the response crossing's
``resp_valid`` at (1916, 1890) through buffers at x = 2298, 2455 and 2568 and
back to x = 1896 into the transmitter's read registers, since the
transmitter had spread over the mid-channel west of the drain FIFOs. A unit
region held the host link and the host half of the crossing (1,366 cells) to
the host strip. The host pads run along the whole east edge (transmit pads
at 370 to 1,339 um, receive pads at 1,447 to 2,416 um), so receiver and
transmitter then stood 2 mm apart, and the host port registers fell 0.60 ns
apart at the tree:

====================================  ==============  ==============
host_clk port registers, func, slow   signoff_1       dev2 with region
====================================  ==============  ==============
Spread against the mean               0.023 ns         0.598 ns
====================================  ==============  ==============

The region was taken out. The setup path is left to the repair stage, which
closes it to -0.009 ns on signoff_1's layout once it reads sign-off's
parasitics (run eco_s1).

3. ret_clk tree
---------------

On signoff_1 the return clock ran from its test mux at the south-west pad
along chains up the west edge and along the south edge, with a leaf net for
every 400 um stretch. Site 3's return registers ended 0.88 ns after the mean
in func, and in shift, where the mux took the drive clock tap in the same
corner, the return registers came 3.16 ns after the mean of all port
registers. Three trees were built, the first on the placement with the host
region and the other two on the final placement without it:

==============================================  ===========  ===========
ret_clk port registers, worst against the mean   func, slow   shift, slow
==============================================  ===========  ===========
signoff_1 (sign-off, extracted)                  0.879 ns     3.161 ns
Mux at the pad, a branch per site, 600 um        0.161 ns     1.209 ns
Mux at the cross, trunk end as test feed, 900    0.577 ns     0.690 ns
As above, branch balance fixed                   0.291 ns     0.325 ns
==============================================  ===========  ===========

With the mux at the pad, the test feed had to cross 2.5 mm from the trunk's
end, so the return registers came 2 ns after the drive registers in shift.
With the mux at the centre of the cross, where the trunk ends, the test feed
is the trunk's end itself, and a chain brings the functional clock from the
pad. Each site gets a branch of three buf_16 stages up to 900 um apart.

Site 1 then came 0.45 ns late. The chain's last buffer was legalized 330 um
from its place, the repair buffered the long net and left two of site 1's
registers on the branch's middle stage, and the branch balance delayed that
stage to bring those two registers level, which delayed the whole site.
The balance now leaves a group alone when its root stands above another
group's root. With it, on the final placement:

::

    PASS   insertion_slow   pat_clk insertion 3.101 ns, limit 3.50
    PASS   skew_slow        pat_clk skew 0.619 ns over 8089 sinks with 10 memory pins, limit 0.80
    INFO   ret_clk_slow     ret_clk insertion 3.902 ns, spread 0.820 ns over 319 sinks
    INFO   host_clk_slow    host_clk insertion 2.503 ns, spread 0.764 ns over 1159 sinks

The host and drive port registers stayed within 0.03 and 0.28 ns of their
means. The port-register figures come from a session written for this run
and not kept. Sign-off's clock check on the release run is the measure.
