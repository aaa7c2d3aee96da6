Clock tree on the first placed database
=======================================

The clock stage ran on the placed database of the first placed run
(``3_place.odb``, MERGE_DEPTH 6, placed with ideal clocks) in its own flow
variant ``clock``. The flow was given the clock script as ``PRE_CTS_TCL``, the
repair script as ``POST_CTS_TCL`` and ``SKIP_CTS_REPAIR_TIMING = 1``, with
the tree builder's flags as follows.

.. code-block:: text

   CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8
              -distance_between_buffers 250 -repair_clock_nets -apply_ndr none

All figures below are read with placement parasitics, one corner to a
session. No route and no extraction had run.

Tree structure
--------------

The clock script builds the upper levels of every tree by hand. The pat_clk
trunk runs down the spine from the north pad in three buf_16 stages to the
centre of the cross. Four branches of four stages leave it for the west band,
the south band, the east strip and the spine. Each branch's last stage drives
the band's ungated registers, which the tree builder then takes over. The
stage before it feeds the band's clock gates, one buffer beside each memory
clock pin, and for the south band the drv_clk chain to the pad in the
south-west corner. A clock gate whose registers lie in two bands is copied
once for each band (three copies were made), so that no gated tree crosses
the macro columns. The return clock mux stands beside its pad, with chains up
the west edge and along the south edge and one leaf net for each 400 um
stretch. The host clock keeps its mux in the east strip.

The repair script then buffers clock wires over 400 um, and balances the
tree. Every sink belongs to the group of the first hand-built cell above it,
and each register group is delayed by buffers ahead of that cell up to the
latest group's mean. Each memory pin is delayed up to the earliest register,
which puts it at the early end of the skew window.

Cause and fix
-------------

The stock tree (``CTS_CLUSTER_SIZE`` 8, ``CTS_BUF_DISTANCE`` 100) builds one
H-tree from the pad and puts the memories on a separate shallow tree. It
missed both limits:

.. code-block:: text

   FAIL   insertion_slow           pat_clk insertion 4.766 ns, limit 3.50
   FAIL   skew_slow                pat_clk skew 2.981 ns over 7951 sinks with 10 memory pins, limit 0.80
   FAIL   skew_fast                pat_clk skew 1.791 ns over 7951 sinks with 10 memory pins, limit 0.80

The first hand-built tree, at 100 um between the tree builder's buffers,
still read 3.85 ns and 2.44 ns. Its leaf trees were ten to twelve levels
deep, the memory pins arrived about 1 ns before the registers, and the gated
registers of site 0 lay on both sides of pattern memory 0 and bank 0 and
reached 3.85 ns. A spacing of 250 um cut the leaf trees to about six levels,
the gate copies removed the tree across the macros, and the balance step
brought every group within 0.05 ns of the latest mean. The return tree first
had one leaf net for each edge, and once its long wires were buffered its
registers spread over 0.81 ns (slow). One leaf net for each 400 um stretch
brought that to 0.30 ns. Clock wires over
400 um are buffered first, because the tree builder had left some leaf
buffers up to 700 um from their driver, with clock pin slews of 0.46 ns at
the fast corner.

The drive outputs missed hold as the review had foreseen. After the tree,
drv_clk reached its pad input 0.13 to 0.50 ns before the drive registers
(slow), which covers the data but not the DQ enable:

.. code-block:: text

   site1_dq[7] (bidirect)                  6.32    5.14   -1.18 (VIOLATED)     slow
   site1_dq[7] (bidirect)                  3.08    2.30   -0.78 (VIOLATED)     fast

The flow's own hold repair reported this endpoint at -4.14 ns and gave up,
since with both corners loaded it mixes the forwarded clock's latencies. The
repair script therefore puts a chain of delay cells (sg13g2_dlygate4sd3_1) at
the output of each of the 44 drive registers, four for a DQ enable and two
for data. Three cells on the enable left the fast corner at -0.05 ns after
repair, and data missed hold by 0.29 ns at the fast corner without its two
cells. The chains are set dont_touch so that setup repair keeps them.

Results
-------

The figures before and after are given in the following table. "Before" is
the stock tree for the clock rows, the hand-built tree before the delay
chains for the output row, and the placed database for the rest.

=====================================  ===============  ===============
Figure                                 Before           After
=====================================  ===============  ===============
pat_clk insertion, slow                4.77 ns          2.93 ns
pat_clk skew, slow                     2.98 ns          0.65 ns
pat_clk insertion, fast                2.83 ns          1.54 ns
pat_clk skew, fast                     1.79 ns          0.47 ns
Worst clock pin slew, slow / fast      0.70 / 0.66 ns   0.15 / 0.10 ns
Latest memory pin, slow                2.26 ns          2.43 ns
Earliest sink, slow                    1.78 ns          2.29 ns
DQ output hold, slow / fast            -1.18 / -0.78    +0.81 / +0.12
Setup WNS / TNS, slow (func)           -4.18 / -3386    -0.54 / -13.6
Hold WNS, slow / fast (func)           (not repaired)   +0.07 / +0.05
Design area                            3,023,451 um2    3,134,055 um2
=====================================  ===============  ===============

The placed database was timed with ideal clocks. Its worst paths (the merge queue of site 3 and the host transmitter's read body,
about 13.6 ns long) come from placement, not from the tree.

The worst hold and setup slack of each output port group, in func mode, is
given in the following table (ns).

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

Capture mode
------------

In capture mode (test_mode 1, scan_en 0, pat_clk at 25 MHz on every branch)
the host branch runs pat_clk through the test mux and its whole tree, about
1.6 ns after the pattern registers, so the crossings from the pattern domain
into the host domain miss hold:

.. code-block:: text

   FAIL   hold_pat_host_slow           106 endpoints, worst -1.636 ns  u_core/u_config_bridge.u_request_fifo/read_gray_q[2]$_DFFE_PN0P_/Q -> u_core/u_config_bridge.u_request_fifo/u_read_pointer_sync.stage1_q[2]$_DFF_PN0_/D
   FAIL   hold_pat_host_fast           107 endpoints, worst -0.992 ns  u_core/u_config_bridge.u_request_fifo/read_gray_q[0]$_DFFE_PN0P_/Q -> u_core/u_config_bridge.u_request_fifo/u_read_pointer_sync.stage1_q[0]$_DFF_PN0_/D
   PASS   hold_ret_pat_slow            +1.720 ns  u_core/g_site[2].u_site.u_return_fifo/write_gray_q[0]$_DFF_PN0_/Q -> u_core/g_site[2].u_site.u_return_fifo/u_write_sync.stage1_q[0]$_DFF_PN0_/D
   PASS   hold_host_pat_slow           +0.450 ns  u_core/g_drain[0].u_drain_fifo/read_q[2]$_DFF_PN0_/Q -> u_core/g_drain[0].u_drain_fifo/u_sram/u_macro/B_ADDR[2]

No path runs from the pattern branch into the return branch. Setup has more
than 29 ns in hand. The flow repairs hold in func mode only, where these
crossings carry a false path for hold, so nothing sees them yet. The mux
input cannot be fed early enough from the trunk, which is about 2.3 mm from
the host mux. The misses need hold delay on the 106 crossing endpoints, from
a hold repair with capture-mode constraints.

Own checks on faulty inputs
---------------------------

Each own check was run once on an input that it must fail:

=========================================================  ======================================
Input                                                      Result
=========================================================  ======================================
Stock tree database                                        insertion_slow, skew_slow and
                                                           skew_fast fail, exit 1
This database, MAX_INSERTION 2.0 and MAX_SKEW 0.3          insertion_slow and skew_slow fail
This database with the func SDC of                         clock_slew_slow_func fails (0.894 ns,
tests/cases/clock_slew_tight.sdc (0.05 ns on clock paths)  2962 of 13621 pins over 0.050)
A database path that does not exist                        exit 1
Capture timing, HOLD_MARGIN 2.0                            hold_ret_pat_slow fails (+1.720 ns)
=========================================================  ======================================

Open items
----------

- The capture-mode hold misses above.
- The host clock's registers spread from 2.24 to 3.10 ns (slow) in one leaf
  tree over the east strip. The host link's port registers may then fall
  outside sign-off's window of 300 ps around the mean.
- No figure here rests on routed parasitics. Insertion and skew are to be
  read again on the routed database with its SPEF (``SPEF_DIR``).
- Setup in func mode is still -0.54 ns at the slow corner (13.6 ns TNS),
  on paths that were 4.2 ns short at placement.
- The flow's own report after repair, with both corners loaded, shows
  -2.54 ns setup and -3.46 ns hold. These come from the mixed latencies of
  the forwarded clocks and do not appear one corner at a time.
