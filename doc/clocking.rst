.. ============================================================================
.. clocking.rst    Blida-TPE clocks, modes and clock trees
.. ============================================================================

=================================
Blida-TPE clocking
=================================

1. Clocks
=========

Blida-TPE has three clock inputs and forwards two clocks. The pattern clock
runs the sites, the capture path and the register bus. The return clock comes
back from the pin electronics with the device's data, and the host clock
runs the byte-wide host link. Both are asynchronous to the pattern clock. The
clocks are listed in the following table, and each SDC clock is named after
its port.

===============  ===========================  ===========  ==========================================
Clock            Source                       Period       Drives
===============  ===========================  ===========  ==========================================
``pat_clk``      Input pad, north edge        10 ns        Engines, compare units, merge queues,
                                              (40 ns in    crossbar, banks, drain FIFO write ports,
                                              ``shift``)   register bus
``ret_clk``      Input pad, west edge near    10 ns        Return capture and return FIFO write
                 the south-west corner                     halves
``host_clk``     Input pad, east edge         10 ns        Host link, drain FIFO read ports, host
                                                           half of the configuration bridge
``drv_clk``      Output pad, generated from   10 ns        Reference of the site drive buses
                 ``pat_clk``
``host_tx_clk``  Output pad, generated from   10 ns        Reference of the outbound host bytes
                 ``host_clk``
===============  ===========================  ===========  ==========================================

The pin electronics derive ``ret_clk`` from ``drv_clk``, so it has the
pattern clock's frequency and an unknown, slowly drifting phase. Timing
treats it as asynchronous. Every crossing between the three domains goes
through a two-stage synchronizer (``tpe_sync``) on Gray-coded pointers or
toggles, with the data held stable until the far side has taken it. These
paths are bounded by a ``set_max_delay`` of one period (10 ns) with clock
latency ignored, so that Gray bits stay within a cycle of each other, and
their hold check is cut.

2. Modes
========

The chip is timed in two modes, which are selected by the pins listed in the
following table.

========  =============  ===========  ===========  ===========================================
Mode      ``test_mode``  ``scan_en``  ``rst_n``    Clocks
========  =============  ===========  ===========  ===========================================
func      0              0            free         All three at 100 MHz, asynchronous
shift     1              1            held at 1    ``pat_clk`` at 25 MHz, ``ret_clk`` and
                                                   ``host_clk`` branches muxed to ``pat_clk``
========  =============  ===========  ===========  ===========================================

In ``shift`` the clock muxes at the roots of the ``ret_clk`` and ``host_clk``
branches select ``pat_clk``, so every flip-flop shifts on one clock. Every
flip-flop is swapped for its scan twin (``sg13g2_sdfrbpq_1``) after the
floorplan, and eight chains are stitched from the global placement. They take
their inputs from ``host_rxd[7:0]``, and a multiplexer in front of each
``host_txd`` pad selects the chain's end on ``scan_en``. The chains are
ordered by clock branch, with a lockup latch (``sg13g2_dllrq_1``) wherever a
chain passes from one branch to another, and no chain ends on the first stage
of a synchronizer. Each chain starts on the host flip-flop nearest its
``host_rxd`` pad and ends on the one nearest the functional driver of its
``host_txd`` pad, so that the scan ports are timed and repaired like the host
link's own. The stitch of run 6 in the record "Scan insertion at placement"
(``MERGE_DEPTH`` 6) gave chains of 1,165 or 1,166 flip-flops with 21 lockup
latches in all, and the current netlist has 9,532 scan flip-flops (place_5).
The site clock gates are held open by their test enable (``scan_en``). Every
domain's reset comes straight from ``rst_n`` in ``test_mode``, and ``rst_n``
is held inactive by case analysis, so that no shifted value can reset a
domain.

Scan capture is timed by the project in a third run, with ``test_mode`` high,
``scan_en`` low and every branch on ``pat_clk``. The ``ret_clk`` and
``host_clk`` trees are built for their own clocks, so crossings between the
branches can race in capture. In cts_1 the host branch ran about 1.6 ns after
the pattern registers, and 106 crossings from the pattern domain into the
host domain missed hold by up to 1.64 ns (slow) and 0.99 ns (fast). The
flow repairs hold in ``func`` only, so these misses are still open and need
hold delay from a repair with capture-mode constraints.

3. Clock trees
==============

3.1 Pattern clock
-----------------

``pat_clk`` enters at the north edge above the spine and runs down the spine
on a buffered trunk to the centre of the cross, where the spine meets the
mid-channel. There it branches to the west band, the south band, the east
strip and the spine itself. The upper levels are built by ``flow/cts.tcl``
and the leaf trees by the tree builder. The levels are listed in the
following table.

================  ====================  ============================================
Level             Cells                 Placement and loads
================  ====================  ============================================
Trunk             ``sg13g2_buf_16``,    From the pad down the spine to the centre of
                  at most 450 um apart  the cross (three stages in cts_1)
Branches          ``sg13g2_buf_16``,    One for each of the west band, south band,
                  equal stage count     east strip and spine, to the centre of the
                                        band's registers (four stages in cts_1)
Last branch       ``sg13g2_buf_16``     Drives the band's ungated registers through
stage                                   the tree builder's leaf tree
Stage before it   Its output net        Feeds the band's clock gates, one
                                        ``sg13g2_buf_8`` beside each memory clock
                                        pin, and the ``drv_clk`` chain
Leaf trees        Tree builder          Clusters of 8 sinks, buffers at most 250 um
                                        apart, about six levels
================  ====================  ============================================

A clock gate whose registers lie in two bands is copied once for each band,
so that no gated tree crosses the macro columns (three copies in cts_1).
After the tree is built, ``flow/post_cts.tcl`` buffers every clock wire
longer than 400 um and balances the branches. Every sink belongs to the
group of the first hand-built cell above it, and each register group is
delayed by buffers ahead of that cell up to the latest group's mean arrival.
Each memory clock pin is delayed up to the earliest register, which puts it
at the early end of the skew window. An early SRAM clock gives its read path
more time, and it also gives hold margin at the SRAM inputs.

Global routing's repair can still chain buffers onto a long clock wire, and
such a chain sets the latest sinks of the routed chip. The clock ECO stage
(``flow/clock_eco.tcl``) moves the clock pins that ``flow/clock_moves.txt``
lists and routes the touched nets again. In run signoff_6 the south
branch reached site 1's fetch registers and its DQ[0] register through two
resizer buffers (``wire15247``, ``wire15245``) at 3.00 ns, and site 1's ALE
register hung on the same chain. The stage feeds ``wire15245`` from the
branch's fourth level and moves the ALE register onto a leaf, which takes
the ``pat_clk`` skew from 0.856 to 0.688 ns and the spread of the
``pat_clk`` port registers from 0.666 to 0.154 ns (slow). Runs signoff_8 and
signoff_10, whose flows up to the tree give the same names, made the same
two moves, and sign-off read the ``pat_clk`` port registers 0.205 and
0.233 ns from their mean (slow).

Each site has a clock gate (``sg13g2_slgcp_1``) on its branch, with ``scan_en``
on its test enable. The gate is open while the site runs and until its stop
or halt token has been processed. It covers the engine's counters and data
generator, the delay line and the compare datapath. The pattern memory
wrapper, the site registers and the return path are clocked ahead of it, so
that a stopped site can still be loaded and configured.

``drv_clk`` is taken from the stage before the last of the branch nearest its
pad, at the south-west end of the tree, so that it leads the clocks of the
drive registers. In cts_1 it reached its pad input 0.13 to 0.50 ns before the
drive registers (slow).

3.2 Return clock
----------------

The ``ret_clk`` test mux stands beside its pad in the south-west corner. One
chain of ``sg13g2_buf_16`` runs from it up the west edge and another along
the south edge, and every 400 um stretch of an edge gets a leaf net of its
own through a ``sg13g2_buf_8`` tap. The leaves drive the return capture
flip-flops at the DQ pads and the write halves of the four return FIFOs. The
tree is kept short, because its insertion delay must be matched by hold
delay on every DQ input. In ``shift`` and capture the mux takes ``pat_clk``
from the ``drv_clk`` tap in the same corner. One leaf net for each edge
spread the return registers over 0.81 ns (slow), and one for each 400 um
stretch brought that to 0.30 ns (cts_1).

3.3 Host clock
--------------

``host_clk`` stays in the east strip, where its mux drives the host link, the
host half of the configuration bridge and the read ports of the drain FIFOs.
Host registers outside the strip get a chain of their own from the mux.
``host_tx_clk`` leaves its pad through a chain from the mux, ahead of the
host registers' leaf tree, in the same way as ``drv_clk``. In ``shift`` and
capture the mux takes ``pat_clk`` from the east branch.

4. Targets
==========

The tree targets and the measured figures are listed in the following table.
The project's own script measures insertion and skew over every sink of
``pat_clk``, SRAM clock pins included. cts_1 is the run of the record "Clock
tree on the first placed database", on that database with placement
parasitics (``MERGE_DEPTH`` 6, core 2,372.64 um). signoff_6 and signoff_8
are earlier layouts of release 1.2 and signoff_10 the release run, each on
the sealed chip with sign-off's extraction.

=====================================  ==========  ==============  ================  ==============  ==============
Quantity                               Target      cts_1           signoff_6         signoff_8       signoff_10
=====================================  ==========  ==============  ================  ==============  ==============
``pat_clk`` insertion delay, slow      3.5 ns max  2.93 ns         2.837 ns          2.903 ns        2.865 ns
``pat_clk`` skew, slow                 0.8 ns max  0.65 ns         0.688 ns          0.748 ns        0.718 ns
``pat_clk`` insertion delay, fast      3.5 ns max  1.54 ns         1.260 ns          1.295 ns        1.273 ns
``pat_clk`` skew, fast                 0.8 ns max  0.47 ns         0.352 ns          0.381 ns        0.360 ns
Worst clock pin slew, slow / fast                  0.15 / 0.10 ns  0.103 / 0.059 ns  not read        not read
=====================================  ==========  ==============  ================  ==============  ==============

The mode constraints apply 0.3 ns of setup and 50 ps of hold uncertainty to
every clock, and a 5% early and late derate to cell and net delays.

The insertion limit also bounds the variation on the unshared part of the
tree, which is at most 5% of 3.5 ns, or about 0.18 ns.

The SRAM read paths set the skew target. Each SRAM output goes straight into
a register at the macro pins, and the margin of that path at the slow corner
is derived in the following table. The setup time of the register is taken
as 0.1 ns (estimate), and the clock-to-output times of the macros are those
of the specification's timing budget.

======================  ===========  =====  ===========  =========  ============
SRAM                    Clock to     Setup  Uncertainty  5% derate  Margin with
                        output                                      equal clocks
======================  ===========  =====  ===========  =========  ============
Pattern memory          6.4 ns       0.1    0.3          0.32       2.88 ns
Capture bank            7.3 ns       0.1    0.3          0.37       1.93 ns
Drain FIFO              7.4 ns       0.1    0.3          0.37       1.83 ns
======================  ===========  =====  ===========  =========  ============

Even with the SRAM clock at the late end of a full 0.8 ns window, every read
path keeps at least 1.0 ns, and at the intended early end it gains the skew
instead. The SRAM inputs need up to 1.05 ns of hold at the slow corner, so
every SRAM input path needs hold margin, and the early SRAM clock reduces the
hold delay that must be added there. In cts_1 the latest memory pin arrived
at 2.43 ns and the earliest register at 2.29 ns (slow).

5. Port timing
==============

The port budgets are referred to the clocks listed in the following table.
Every output drives a 10 pF board load, and the minimum delay of every budget
is 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 12 12

   * - Ports
     - Direction
     - Reference
     - Budget
     - Mode
   * - ``siteN_cle``, ``siteN_ale``, ``siteN_dq``
     - Out
     - ``drv_clk``
     - 4.5 ns
     - func
   * - ``siteN_dq``
     - In
     - ``ret_clk``
     - 5.0 ns
     - func
   * - ``host_txd``, ``host_tx_valid``
     - Out
     - ``host_tx_clk``
     - 4.0 ns
     - func
   * - ``host_rxd``, ``host_rx_valid``
     - In
     - ``host_clk``
     - 4.0 ns
     - func
   * - Every signal port
     - Both
     - ``pat_clk``
     - 10 ns
     - shift

An output at 10 pF takes about 4.2 ns in its pad at the slow corner, so the
drive buses and the outbound host bytes are timed against clocks forwarded
through the same kind of pad. The forwarded clock's pad delay largely cancels
the data pad's delay in setup, and the setup margin of about 2 ns that
remains after the hold delay below is the plan's.

The pad delays do not cancel exactly for hold. At 10 pF the kit's pad models
give a ``drv_clk`` rise of 4.11 ns (slow) and 1.83 ns (fast), a DQ disable arc
of 2.29 ns (slow) and 0.97 ns (fast) whatever the load, and data falls that
are up to 0.6 ns faster than the clock rise. The residues listed in the
following table are closed by hold delay on the output paths, which is paid
for from the setup margin.

=====================================  ===========  ===========
Output path                            Slow corner  Fast corner
=====================================  ===========  ===========
CLE, ALE, DQ data                      0.6 ns       0.6 ns
``host_txd``, ``host_tx_valid``        0.6 ns       0.6 ns
DQ output enable                       2.2 ns       1.0 ns
=====================================  ===========  ===========

The tree alone does not close these residues. After the tree, ``drv_clk``
led the drive registers by 0.13 to 0.50 ns at its pad input, which covers
the data but not the DQ enable, and the DQ outputs missed hold by 1.18 ns
(slow) and 0.78 ns (fast) in cts_1. ``flow/post_cts.tcl`` therefore puts a
chain of delay cells (``sg13g2_dlygate4sd3_1``) at the output of each drive
register, four for a DQ enable and two for data, and marks them
``dont_touch``. The flow's own hold repair cannot do this, because with both
corners loaded it mixes the latencies of the forwarded clock. The worst slack
of each output group in ``func`` after the chains is listed in the following
table (cts_1, placement parasitics, in ns).

================  ===========  ===========  ===========  ===========
Ports             Hold, slow   Hold, fast   Setup, slow  Setup, fast
================  ===========  ===========  ===========  ===========
site0 DQ          +1.13        +0.28        +0.79        +3.16
site1 DQ          +0.81        +0.19        +0.86        +3.21
site2 DQ          +0.81        +0.22        +1.00        +3.22
site3 DQ          +0.84        +0.16        +0.93        +3.23
site CLE, ALE     +1.01        +0.12        +0.92        +3.37
host_txd          +1.34        +0.47        +1.81        +3.62
host_tx_valid     +2.02        +0.87        +1.59        +3.52
================  ===========  ===========  ===========  ===========

The setup margin left on the site outputs is about 0.8 to 1.0 ns at the slow
corner, less than the plan's 2 ns, because the delay chains and the tree's
lead are both paid from it.

The DQ inputs arrive with 0 ns minimum delay against ``ret_clk`` at its pad,
while the capture flip-flops see ``ret_clk`` after its pad and tree delay.
Each DQ input therefore needs hold delay about equal to the insertion delay
of the ``ret_clk`` tree, which is why that tree is kept short. The host
inputs need the same against the ``host_clk`` tree.

6. Resets
=========

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer in each of the three domains. ``HOST_CONTROL`` bits 0 and 1 hold
the pattern and return domains in reset, and a soft reset also resets the far
half of every crossing that its domain shares. The reset networks are
buffered like data nets. The path from the ``rst_n`` pad is bounded by a
``set_max_delay`` of one period and its removal check is cut, since each
synchronizer retimes it. The synchronized resets are timed as recovery and
removal checks against the clock of their own domain. In ``test_mode`` the
reset of every domain is taken from ``rst_n`` through a mux in the reset
wrapper. What each reset clears and its minimum length are given in the
interface document.
