Scan insertion at placement
===========================

The scan variant took the base variant's synthesized netlist (``MERGE_DEPTH``
6, 9,321 flip-flops, all ``sg13g2_dfrbpq_1``) through the floorplan and
placement with the two scan hooks of the flow settings. Every flip-flop was
replaced by ``sg13g2_sdfrbpq_1`` at the end of the floorplan step, ahead of
the power grid, and eight chains were stitched once global placement had
placed the cells. Six runs used ``FLOW_VARIANT=scan`` in ``build/scan`` with
four threads, each from global placement on, and run 6 went on through the
clock tree.

Replacement
-----------

The odb call ``swapMaster`` refuses the scan twin because its pins differ::

   [WARNING ODB-0045] Failed(termSize) to swap: sg13g2_dfrbpq_1 -> sg13g2_sdfrbpq_1

``flow/scan_replace.tcl`` therefore rebuilds each flip-flop under its own
name, on the same nets, and ties SCE to the core side of the ``scan_en`` pad.
A first attempt stopped on the SRAMs, which ``all_registers`` also returns,
and the script now takes only standard cells. The floorplan step then read::

   scan_replace: 9321 flip-flops swapped for scan twins, 0 already scanned

Chains
------

``flow/scan_stitch.tcl`` groups the scan flip-flops by the net on their clock
pin, which before the clock tree is one net per branch. The branches found
are listed in the following table.

========================================  ============  ===========
Branch (net at the clock pins)            Flip-flops    Centre
========================================  ============  ===========
``pat_clk_core`` (ungated)                3,493         core centre
``g_site[0..3].u_site.site_clk`` (gated)  1,112 each    site bands
``g_site[0].u_site.ret_clk``              318           west, south
``host_tx_clk_core`` (host clock mux)     1,062         east strip
========================================  ============  ===========

The branches other than the host branch follow each other by the angle of
their centre around the core's centre, and within a branch the flip-flops are
visited in 40 um bands, alternately east and west. That sequence is cut into
eight bodies. Each chain starts on the host flip-flop nearest to its
``host_rxd`` pad, runs through its body, takes its part of the host branch
and ends on the host flip-flop nearest to the functional driver of its
``host_txd`` pad. A synchronizer's first stage (``stage1_q`` of ``tpe_sync``
and ``tpe_reset_sync``) is always followed by its own second stage, so no
chain ends on one and none feeds a lockup latch or an output mux. A lockup
latch (``sg13g2_dllrq_1``, RESET_B on a tie-high cell) is placed where a
chain passes from one branch to the next. It is open while the launching
branch's clock is low, so the capturing branch gets half a period of hold
margin. A ``sg13g2_mux2_1`` in front of each ``host_txd`` pad selects the
chain on ``scan_en``.

Run 1 stopped in the stitch, which read the tie cell from a flow variable
that the placement step does not keep. The script now names
``sg13g2_tiehi``. Run 2 ended the chains wherever the sequence ran out, so the
scan outputs crossed the die into the pads. In the flow's constraints, where
``scan_en`` is free, those paths are timed like the functional host outputs
(10 ns, 4 ns output delay against ``host_tx_clk``, ideal clocks). The worst of
them at each attempt is given in the following table, with the functional
``host_txd`` path through the same mux for comparison.

======  ==========================================  ==============  ============
Run     Chain end                                   Scan output     Functional
======  ==========================================  ==============  ============
2       end of the placed sequence                  -1.90 ns        -0.38 ns
3       an eighth of the host branch                -1.36 ns        -0.38 ns
5       host flip-flop beside the pad's own driver  -0.40 ns        -0.38 ns
6       as run 5                                    -0.40 ns        -0.38 ns
======  ==========================================  ==============  ============

Run 4 differed from run 5 only in how the host branch was shared out, which
left the chains between 1,163 and 1,167 flip-flops long.

Run 5 still started the chains on the first flip-flop of their bodies. After
the clock tree (the flow's own trunks and branches, with no timing repair)
the fast corner showed the chain inputs short of hold in shift (-0.51 ns at
``g_site[0].u_site.u_engine/repeat_q[4]``). The flow's constraints time
``host_rxd`` against ``host_clk`` and cut hold from ``host_clk`` to
``pat_clk``, so the flow never repairs such a path. Run 6 starts every chain
on a host flip-flop, so that the scan input is timed and repaired like the
host link's own inputs. The chains of run 6 are described in the following
table, where s0 to s3 are the sites' gated branches, pat the ungated pattern
clock, ret the return clock and host the host clock.

======  ==========  =======  ========================  ==============
Chain   Flip-flops  Latches  Branches in order         Scan wire (um)
======  ==========  =======  ========================  ==============
0       1,165       2        host, s0, host            37,783
1       1,165       3        host, s0, s1, host        48,178
2       1,165       4        host, s1, ret, s2, host   50,861
3       1,166       3        host, s2, pat, host       39,642
4       1,165       2        host, pat, host           42,155
5       1,165       2        host, pat, host           56,550
6       1,165       3        host, pat, s3, host       52,362
7       1,165       2        host, s3, host            34,841
======  ==========  =======  ========================  ==============

The scan wire is the sum of Manhattan distances between consecutive chain
cells at global placement. Every flip-flop is scanned (9,321 of 9,321), and
the chains hold 21 lockup latches. The order of every chain is written to
``scan_chains.txt`` in the variant's reports folder.

Area and timing
---------------

The area figures are read from the flow's logs and compared with the base
variant's run on the same netlist, as given in the following table.

====================================  ===================  ===================
Figure                                Base                 Scan
====================================  ===================  ===================
Design area after floorplan           2,957,579 um2 (53%)  3,092,875 um2 (55%)
Flip-flop area                        456,625 um2          591,921 um2
Stitch cells (latches, ties, muxes)   none                 907 um2
====================================  ===================  ===================

The scan twin is 16.80 um wide against 12.96 um, so scan adds 135,296 um2,
18% of the 751,521 um2 of standard cells that synthesis gave.

In shift mode (``blida_tpe_shift.sdc``, ideal clocks, placement parasitics,
slow corner) every scan path of run 5 met setup. The worst scan input had
16.7 ns of slack, through a lockup latch, and the scan outputs had at least
23.6 ns. The paths through the lockup latches had about 21.5 ns of hold
slack. The only hold misses in shift were those on the capture banks' data
inputs that the functional mode shows too (-0.62 ns).

After the clock tree of run 6, with propagated clocks at the fast corner,
the paths through the lockup latches kept 20.6 ns of hold slack and setup
kept 16.5 ns. Shift hold at the chain inputs before and after the flow's
repair (``post_cts.tcl``, functional constraints with ``scan_en`` free) is
given in the following table.

==================================  ================  ==============
Worst shift hold, fast corner       Before repair     After repair
==================================  ================  ==============
Chain input (``host_rxd`` to SCD)   -1.64 ns          -0.62 ns
Scan hop inside a branch            -0.12 ns          +0.05 ns
Through a lockup latch              +20.6 ns          +20.7 ns
==================================  ================  ==============

The repair met hold on the chain inputs in the functional mode (+0.10 ns at
``u_request_fifo/entry_q[626]``), where the host branch's clock arrives 1.05
ns after its pad. In shift the same branch is clocked from the ``pat_clk``
pad on the north edge through the host clock mux and arrives 1.77 ns after
it, so eight chain inputs miss by 0.28 to 0.62 ns. Only a hold repair in the
shift mode's constraints can close them. A trial in a separate session on
the run 6 tree (shift constraints read over the repaired database, then
``repair_timing -hold -hold_margin 0.05``) found 223 endpoints short, most of
them data inputs that test mode puts on one clock (return capture -1.87 ns,
host transmitter -0.69 ns). It inserted 397 hold buffers and left the worst
shift hold at +0.05 ns, chain inputs included. Its cost to functional setup
was not measured.

In the flow's own constraints ``scan_en`` is free, with an input delay of 0
ns against ``pat_clk``. The path from the ``scan_en`` pad through the output
muxes' select pins into the ``host_txd`` pads is then timed against
``host_tx_clk`` with its 4 ns output delay, and cannot meet it (-2.93 ns with
ideal clocks). Sign-off holds ``scan_en`` constant in both modes, so that path
does not exist there, but the flow's repair spends its iterations on it.

Shift simulation
----------------

``scripts/scan_shift_sim.sh`` writes the netlist from a database, builds the
cells from the kit's Liberty views with Yosys ``read_liberty``, adds a model
of ``sg13g2_slgcp_1`` (whose Liberty view has no function) and runs the
testbench ``scan_shift_sim.sv`` in Verilator. It holds ``test_mode`` and
``scan_en`` high and ``rst_n`` inactive, clocks ``pat_clk`` at 40 ns and
shifts alternating data and then random data through all eight chains,
comparing each bit that leaves ``host_txd[k]`` with the bit that entered
``host_rxd[k]`` one chain length earlier. The reset synchronizers and the
soft-reset register bits are in the chains, so a shifted value that reset a
domain would show as a mismatch. The results are listed in the following
table.

=========================================  =========  ===========================
Netlist                                    Result     Notes
=========================================  =========  ===========================
Run 5, ``3_place.odb``                     PASS       3,626 cycles, 8 chains
Run 5, SCD of chain 3 position 500 open    FAIL       1,243 mismatches, exit 1
Run 6, ``3_place.odb``                     PASS       3,626 cycles, 8 chains
Run 6, ``4_1_cts.odb`` (clock tree built)  PASS       3,626 cycles, 8 chains
Run 6 tree, chain 3 position 500 open      FAIL       1,243 mismatches, exit 1
Run 6 tree after repair (515 hold cells)   PASS       3,626 cycles, 8 chains
=========================================  =========  ===========================

The open scan input was made by the script's fourth argument (``3:500``)::

   MISMATCH chain 3 cycle 1178: expected 1, got 0
   FAIL scan shift: 1243 mismatches

Building the simulator takes about one minute at 62,000 cells, and the run
takes under a second. The clock tree's buffers carry the names of the nets
they drive, which Verilator refuses in one module, so the netlist writer
gives such instances a suffix.

Not checked
-----------

The chains have not been routed or signed off. ``crossings`` and
``structure`` have not been run on a netlist with chains, so the lockup
latches' ``[[allow]]`` entry and the rule on synchronizer first stages are
untested there. Eight chain inputs miss shift hold at the fast corner after
the flow's repair, as described above. The path
from ``scan_en`` into the ``host_txd`` pads still fails in the flow's
constraints. No capture cycle was simulated, and no pattern generation or
fault coverage has been attempted.
