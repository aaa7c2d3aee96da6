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
paths are bounded by a ``set_max_delay`` of one period (10 ns) rather than cut.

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
branches select ``pat_clk``, so every flip-flop shifts on one clock. Eight
scan chains take their inputs from ``host_rxd[7:0]`` and drive
``host_txd[7:0]``. Every flip-flop is scanned. The chains are ordered by clock
branch, with a lockup latch wherever a chain passes from one branch to
another, and no chain ends on the first stage of a synchronizer. The site
clock gates are held open by their test enable (``scan_en``). Every domain's
reset comes straight from ``rst_n`` in ``test_mode``, and ``rst_n`` is held
inactive by case analysis, so that no shifted value can reset a domain.

Scan capture is timed by the project in a third run, with ``test_mode`` high,
``scan_en`` low and every branch on ``pat_clk``. The ``ret_clk`` and
``host_clk`` trees are built for their own clocks, so crossings between the
branches can race in capture. The hold violations that this run reports on
those crossings are repaired, and the run is kept with the other timing
runs.

3. Clock trees
==============

3.1 Pattern clock
-----------------

``pat_clk`` enters at the north edge above the spine and runs down the spine
on a buffered trunk. At the centre of the cross it branches to the west band,
the south band and the east strip. The four SRAM clock pins of the capture
banks, the four of the pattern memories and the write clocks of the drain
FIFOs are taken from the tree at the early end of the skew window. An early
SRAM clock gives its read path more time, and it also gives hold margin at
the SRAM inputs.

Each site has a clock gate (``sg13g2_slgcp_1``) on its branch, with ``scan_en``
on its test enable. The gate is open while the site runs and until its stop
or halt token has been processed. It covers the engine's counters and data
generator, the delay line and the compare datapath. The pattern memory
wrapper, the site registers and the return path are clocked ahead of it, so
that a stopped site can still be loaded and configured.

``drv_clk`` is taken from the ``pat_clk`` tree at its south-west end, ahead of
the leaf level, so that it leads the clocks of the drive registers.

3.2 Return clock
----------------

``ret_clk`` enters near the south-west corner and branches along the west and
south edges to the return capture flip-flops at the DQ pads and to the write
halves of the four return FIFOs. Its tree is kept short, because its
insertion delay must be matched by hold delay on every DQ input.

3.3 Host clock
--------------

``host_clk`` stays in the east strip, where it drives the host link, the
host half of the configuration bridge and the read ports of the drain FIFOs.
``host_tx_clk`` is taken from this tree in the same way as ``drv_clk``.

4. Targets
==========

The tree targets are listed in the following table. The project's own script
measures them on the routed design, with every sink of ``pat_clk`` counted,
SRAM clock pins included.

=====================================  ==========  ==========================
Quantity                               Target      Measured over
=====================================  ==========  ==========================
``pat_clk`` insertion delay            3.5 ns max  Pad to every sink
``pat_clk`` skew                       0.8 ns max  Every sink, SRAM clock pins
                                                   included
Setup uncertainty                      0.3 ns      Every clock
Hold uncertainty                       50 ps       Every clock
On-chip variation                      5%          Data and clock paths
=====================================  ==========  ==========================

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
hold delay that must be added there.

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
buffered like data nets, and their release is timed as a recovery and
removal check against the clock of each synchronizer. In ``test_mode`` the
reset of every domain is taken from ``rst_n`` through a mux in the reset
wrapper. What each reset clears and its minimum length are given in the
interface document.
