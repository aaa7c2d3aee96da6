.. ============================================================================
.. eco_test_hold.rst    Shift and capture hold ECO on the built tree
.. ============================================================================

Shift and capture hold ECO on the built tree
============================================

The stage described here has since become the routed-chip repair stage,
``flow/eco_repair.tcl``, which also repairs slew, capacitance and setup
(run record "Routed-chip repair stage on route_5"). The figures below are
those of the hold-only stage.

The flow repairs hold in the functional mode only, with ``scan_en`` free, so
two test-mode hold misses stay open after the tree: paths from the pattern
branch into the host branch in scan capture, and chain inputs and test-mode
data paths in scan shift. ``flow/eco_test_hold.tcl`` repairs both on a built
database and writes a new one only if functional setup at the slow corner is
no worse than before. This record covers the development runs on a copy of
the base variant's clock-tree database (``4_cts.odb`` of 03:04, 58,391
cells, the flow's branch balance, drive delay chains and repair already in
it) in ``build/eco``, and the runs on the flow's routed database once it
appeared.

1. Stage
--------

One repair session loads shift (``blida_tpe_shift.sdc``) and capture as two
modes, each at the slow and the fast corner, and the functional mode
(``blida_tpe_func.sdc``) at the slow corner only. The capture constraints are
those of ``scripts/capture_timing.tcl``: pat_clk at 40 ns on every branch,
``test_mode`` 1, ``scan_en`` 0, ``rst_n`` 1 and no exception. With the
functional mode loaded, ``repair_timing -hold -setup_margin 0.1`` keeps
0.1 ns of functional setup on every path that it delays. The functional fast
corner stays out of the session, since with two corners loaded the forwarded
clocks' latencies mix and give hold misses at the output pads (-2.52 ns at
``host_txd[0]``) that no single corner has. Scan inputs that the repair gives
up on (RSZ-0064) get a delay cell in front of the pin alone, for up to six
rounds, and a cell that leaves the pin's functional setup under 0.1 ns is
taken out again. Cells that were there before and kept their size are locked
for legalization. On a routed database the session also removes the
fillers, starts the incremental global route before the repair, removes the
wires of every net on a new, resized or moved cell, and ends with the
incremental global route, detailed route, antenna repair, fill and
``global_connect``.

Every figure is read afterwards in a session with one mode and one corner,
four sessions at a time. A placed database is timed from placement
estimates. A routed one is extracted once with the flow's rules, and every
session reads that SPEF. The stage writes its output database only if the
functional setup WNS at the slow corner has fallen by no more than
``SETUP_LOSS`` (0 ns here). The whole stage took about 3 minutes on four
threads.

2. Cause
--------

In capture mode the host branch is clocked from the pat_clk pad through the
host test mux and its own tree, so it arrives after the pattern registers
that launch the Gray pointers, toggles and held data into it. The tree of
the clock-tree record missed by 1.64 ns at 106 endpoints. On this database
the branch balance has brought the miss down, and ``capture_timing.tcl``
reads::

   FAIL   hold_pat_host_slow           8 endpoints, worst -0.038 ns  u_core/g_drain[1].u_drain_fifo/write_gray_q[4]$_DFF_PN0_/Q -> u_core/g_drain[1].u_drain_fifo/u_write_sync.stage1_q[4]$_DFF_PN0_/D
   FAIL   hold_pat_host_fast           21 endpoints, worst -0.132 ns  u_core/g_drain[1].u_drain_fifo/write_gray_q[9]$_DFF_PN0_/Q -> u_core/g_drain[1].u_drain_fifo/u_write_sync.stage1_q[9]$_DFF_PN0_/D

In shift mode the tester drives ``host_rxd`` and the site DQ pads with a
minimum input delay of 0 ns against pat_clk at its pad, while the registers
behind them are clocked 2 to 3 ns later through the test muxes. The kit's
scan flip-flop (``sg13g2_sdfrbpq_1``) checks hold on D and SCD with no
condition on SCE, so the return capture registers are timed on their D pins
in shift as well, although they load SCD there. The worst endpoints before
the ECO were ``u_capture.sample[7]`` of site 1 (-1.858 ns, slow) and
``sample[5]`` of site 3 (-1.178 ns, fast).

3. Attempts
-----------

The first run gave the repair no setup margin. Legalization then left the
return capture input of site 1 bit 5 at -0.050 ns of functional setup, and
the stage refused the result::

   eco_test_hold: functional setup fell from -0.040 to -0.050 ns (limit 0.000 ns), nothing written

The second run kept 0.1 ns of setup in the repair, but put delay cells on
the scan inputs without a functional check. The path from ``host_rxd[3]``
into SCD of ``g_site[1].u_site.u_memory.fetch[55]`` is a host-to-pattern
crossing held to 10 ns in the functional mode, and three cells took it to
-0.176 ns. The undo had missed the cell, because ``insert_buffer`` appends a
number to the name that it is given. The stage now takes the cell's name
from the driver of the pin, and the third run removed the third cell on that
pin and was written.

4. Results
----------

The figures of the third run, before and after, are given in the following
table (ns; endpoints are those with negative slack).

========  ======  =====  ==========  ==========  ==========  ==========  =========  =========
Mode      Corner  Check  WNS before  WNS after   TNS before  TNS after   Ends bef.  Ends aft.
========  ======  =====  ==========  ==========  ==========  ==========  =========  =========
func      slow    setup  -0.040      -0.040      -0.13       -0.13       7          7
func      slow    hold   +0.019      +0.052      0           0           0          0
func      fast    setup  +2.345      +2.345      0           0           0          0
func      fast    hold   -0.049      -0.049      -0.07       -0.07       2          2
shift     slow    hold   -1.858      -0.843      -57.44      -14.24      54         32
shift     fast    hold   -1.178      -0.773      -42.34      -17.77      125        32
capture   slow    hold   -0.038      +0.052      -0.17       0           8          0
capture   fast    hold   -0.132      +0.052      -1.33       0           21         0
========  ======  =====  ==========  ==========  ==========  ==========  =========  =========

Setup in both test modes stayed at +13.93 ns (slow) and +16.43 ns (fast).
``capture_timing.tcl`` on the output passes every row, with
``hold_pat_host_slow`` at +0.092 ns and ``hold_pat_host_fast`` at +0.052 ns.
The cells added are listed in the following table.

==============================  =====  ==================================
Cell                            Count  Placed by
==============================  =====  ==================================
``sg13g2_dlygate4sd3_1``        152    ``repair_timing -hold``
``sg13g2_buf_16``               6      ``repair_timing -hold``
``sg13g2_dlygate4sd3_1``        2      scan input rounds
``sg13g2_dlygate4sd1_1``        5      scan input rounds
==============================  =====  ==================================

The 165 cells take 2,859 um2. No existing cell moved in legalization, and
functional setup lost nothing. The functional slow-corner hold rose to
+0.052 ns because the repair also met the hold margin there. The shift
simulation (``scripts/scan_shift_sim.sh`` with the base variant's chain
listing) passes on the output::

   PASS scan shift through 8 chains, 3704 cycles at 40 ns

5. Return capture in shift
--------------------------

All 32 endpoints left in shift are the D pins of the return capture
registers (``u_capture.sample[0..7]`` of each site). Each one lies on the
functional return path, whose setup at the slow corner has 0.13 to 0.71 ns
left. The worst one, bit 4 of site 3, reads as follows at the two corners:

.. code-block:: text

   shift, fast, hold                        func, slow, setup
   input external delay      0.00           input external delay      5.00
   u_pad_site3_dq4 p2c       0.04  rise     u_pad_site3_dq4 p2c       1.29  fall
   9 x sg13g2_dlygate4sd3_1  2.27           9 x sg13g2_dlygate4sd3_1  6.15
   data arrival              2.31           data arrival             12.44
   clock at the register     3.13           clock at the register    13.81
   data required             3.08           data required            13.15
   slack                    -0.77           slack                    +0.71

In shift, pat_clk reaches the register through the drive clock chain, the
return clock mux and the balanced return branch. In the functional mode
ret_clk enters beside the mux. A delay cell adds about 0.25 ns to the fast
rise and 0.69 ns to the slow fall, so closing the 0.82 ns of this hold
miss, margin included, would cost about 2.3 ns of a setup slack of 0.71 ns.
The repair therefore stops on these pins, as it should. They can only be
closed outside this stage: by a shift-mode exception on D pins that SCE
deselects, by a stated minimum input delay of the tester on the site DQ
pads in shift, or by an earlier pat_clk feed to the return clock mux.

The flow's report and GDS steps were tried on this output as the flow
variant ``test_hold_cts`` under ``build/eco``, with the output copied in as
``6_1_fill.odb`` and the clock-tree SDC as ``6_1_fill.sdc``. The report step
wrote ``6_final.odb``, ``.def`` and ``.v`` and then stopped, as it must on an
unrouted database::

   [WARNING RCX-0107] Nothing is extracted out of 58215 nets!
   Error: final_report.tcl, 61 cannot read file .../test_hold_cts/6_final.spef.

The GDS step then streamed ``6_final.gds`` from that DEF in 12 seconds, with
no orphan cells.

6. Routed database
------------------

The flow's ``5_route.odb`` of 04:12 (detailed route clean, fillers placed)
was copied to ``build/eco/route``. Extracted with the flow's rules, it
already reads far worse in functional setup than the clock-tree database
did (-5.383 ns at ``resp_data[26]`` of the response crossing, 34 endpoints,
and a pattern memory read enable of site 1 at -0.990 ns). The first routed
run repaired on placement estimates. It added 154 cells, and the
incremental global route rerouted 187 nets. Detailed routing went from 646
violations to none in four passes, antenna repair added 11 diodes, the
second detailed route ended clean, and two nets of the host receiver's
hold chain still broke the antenna rule (``net12727`` and ``net12739``,
each now ending on a new delay cell). The session took 28 minutes. Its
figures are given in the following table (ns).

========  ======  =====  ==========  ==========  =========  =========
Mode      Corner  Check  WNS before  WNS after   Ends bef.  Ends aft.
========  ======  =====  ==========  ==========  =========  =========
func      slow    setup  -5.383      -5.388      34         36
func      slow    hold   -0.071      -0.071      2          1
func      fast    hold   -0.040      -0.039      14         12
shift     slow    hold   -1.266      -0.071      49         1
shift     fast    hold   -0.537      -0.029      73         9
capture   slow    hold   -0.071      -0.071      8          1
capture   fast    hold   -0.063      -0.029      31         9
========  ======  =====  ==========  ==========  =========  =========

The stage refused it::

   eco_test_hold: functional setup fell from -5.383 to -5.388 ns (limit 0.000 ns), nothing written

Beyond the 5 ps on the worst path, the read enable of site 1 lost 0.20 ns
(-0.990 to -1.192 ns), and the scan input of ``fetch[55]`` reached -0.075
ns, where placement estimates had shown more than the 0.1 ns guard. The
repair session now reads the extracted SPEF over its placement estimates,
so that its guard sees routed slack, and repeats antenna repair and
detailed routing up to three times.

In the second routed run the repair read the extracted SPEF. It found 101
endpoints short instead of 169 and added 120 cells, and no scan input was
left for the delay cell rounds. The incremental global route rerouted 141
nets. Antenna repair took three rounds (12, 3 and then no diodes beyond the
last detailed route), and the final check was clean::

   [INFO ANT-0002] Found 0 net violations.

The session took 44 minutes. Its figures are given in the following table
(ns).

========  ======  =====  ==========  ==========  ==========  ==========  =========  =========
Mode      Corner  Check  WNS before  WNS after   TNS before  TNS after   Ends bef.  Ends aft.
========  ======  =====  ==========  ==========  ==========  ==========  =========  =========
func      slow    setup  -5.383      -5.384      -20.35      -23.84      34         38
func      slow    hold   -0.071      +0.120      -0.12       0           2          0
func      fast    hold   -0.040      -0.039      -0.26       -0.08       14         5
shift     slow    hold   -1.266      -0.039      -27.24      -0.04       49         1
shift     fast    hold   -0.537      -0.130      -14.31      -0.20       73         5
capture   slow    hold   -0.071      +0.120      -0.20       0           8          0
capture   fast    hold   -0.063      -0.008      -0.94       -0.01       31         2
========  ======  =====  ==========  ==========  ==========  ==========  =========  =========

The stage refused this one too, on 1 ps of WNS, and the TNS shows that it
was right to. Four host receiver endpoints are new among the failures
(``remaining_q[0..2]`` at -0.47 to -1.13 ns and ``status_q[1]`` at -0.56
ns), and the read enable of site 1 again lost 0.20 ns. On the host receiver
the repair put a delay cell (``hold12672``) straight after the
``host_rxd[5]`` pad, ahead of both the functional logic and the scan input
that it was meant to delay. Routed, its net carries 0.22 pF and the cell
takes 2.04 ns at the slow corner, where the placement estimate of the new
net had shown far less::

   u_pad_host_rxd5/u_cell/p2c (sg13g2_IOPadIn)     1.56    5.56
   hold12672/X (sg13g2_dlygate4sd3_1)              2.04    7.60
   ...
   remaining_q[1]$_DFFE_PN0P_/D                           12.43
   slack (VIOLATED)                                       -1.13

7. Open and not checked
-----------------------

- No routed output has been written. The next change is to keep the repair
  off the nets of the ``host_rxd`` pads (dont_touch in the repair session)
  and leave their scan inputs to the delay cell rounds, which delay the SCD
  pin alone. The loss at the read enable of site 1 (-0.990 to -1.193 ns in
  both runs) has not been traced.
- On the routed database, functional setup at the slow corner is -5.383 ns
  before any ECO (34 endpoints, the response crossing and the crossbar's
  site records among them), from extraction with the flow's rules.
- On the clock-tree database, the 32 return capture endpoints in shift, above
  (-0.843 ns slow, -0.773 ns fast). On the routed database these D pins no
  longer lead the shift misses, and the extracted figures were not broken
  down by endpoint.
- Functional setup is -0.040 ns at the slow corner (7 endpoints). The stage
  neither causes nor repairs it: six of them are RESET_B pins of the site 2
  encoder behind ``u_pat_sync.stage2_q``, and the seventh is
  ``resp_data[62]`` of the response crossing.
- Functional hold at the fast corner misses by 0.049 ns at ``host_txd[0]``
  and by 0.019 ns at ``host_txd[1]``, against the forwarded host_tx_clk,
  which this stage leaves out of its repair session.
- Sections 1 to 5 rest on placement estimates, and section 6 on the flow's
  extraction rules.
- The flow's report and GDS steps have not been run on a routed ECO output,
  since none was written.
- Sign-off has not been run on the output. The extraction of a routed
  database uses the flow's single set of rules at both corners, where
  sign-off uses one set for each corner.
