.. ============================================================================
.. eco12.rst    Release 1.2 patched into the released 1.1 chip
.. ============================================================================

Release 1.2 by metal-only ECO (eco12_1 to eco12_4)
==================================================

Release 1.2 adds the halt history (``STATUS`` bits 16 and 17) and the
layout revision (bits 23:20, reading 2) to the capacity controller. These
runs patched it into the released 1.1 database of run signoff_5 with
``eco/metal_patch.tcl``, wiring spare cells of release 1.1 in the metal
layers alone. They are development runs at 8 threads in signoff_5's own
build, beside other work on the machine. The timed rehearsal of the release
run is run reh1 (section 5).

1. Patch
--------

The gates were planned against what a spare group holds (two inverters and
one each of NAND, NOR, multiplexer, AND-OR, buffer and scan flip-flop):

==================  ===========================================  ===========
Signal              Function                                     Cell
==================  ===========================================  ===========
clear               NAND of the ``CMD_CLEAR`` write decode and   NAND2
                    a copy of ``bus_wdata[5]``
``HALTED_LOG``      flip-flop on A21O(history, clear, cause)     flip-flop,
                                                                 AND-OR
``HALTED_DRAIN``    the same with the drain cause                flip-flop,
                                                                 AND-OR
read data bit 16    A21O(select, ``HALTED_LOG``, old value)      AND-OR
read data bit 17    MUX(S and A1 old value, A0 NOR(not select,   MUX2, NOR2,
                    not ``HALTED_DRAIN``))                       2 INV
read data bit 21    NAND(not old value, not select)              NAND2, INV
==================  ===========================================  ===========

Each read-data bit is the old value OR (select AND history), which equals
the 1.2 RTL for every input, not only for one-hot selects, so ``equiv``
needs no invariant. Every new input is a register output or an existing
decode: the ``CMD_CLEAR`` decode ``_143_`` (the NOR4 that feeds the log
clear gate and the flags-clear inverter), ``net8121`` (a copy of
``bus_wdata[5]`` that feeds no SRAM pin), ``read_select_q[1]`` and the two
1.1 cause registers. No comparison net on W is loaded.

``eco/pin_access.py`` listed, on the released 1.1 database, the free Via1
sites of every spare pin and the held nets over the others. An excerpt for
the groups nearest the capacity controller (sites and free sites)::

   spare_capacity_inverter_1/Y   11  0     spare_grid_15_inverter_1/Y   11  0
   spare_capacity_nand_2/Y        8  0     spare_grid_15_mux_4/X         4  0
   spare_capacity_and_or_5/X      5  4     spare_grid_15_nand_2/Y        8  6
   spare_capacity_flip_flop_7/Q   7  4     spare_grid_15_flip_flop_7/Q   7  7

The patch then chose by query::

   Spare groups: capacity and grid_15 for the history registers, grid_19 for the read data
   Clock leaves clknet_leaf_170_clk_spine_3_net and clknet_leaf_171_clk_spine_3_net, reset net6619,
     scan enable net11737, write data net8121
   Guarded nets: 3728
   Patch: 12 spare cells used, 30 nets routed as a whole, 2 tapped
   Routing round 1: 30 nets as a whole, 2 branches, 1 violations
   Held net u_core/capacity_rdata\[18\] moves for the patch's pins
   Routing round 2: 31 nets as a whole, 2 branches, 0 violations

The two clock leaves keep their wires and get a branch from the leaf
buffer, so their other sinks see only the added load. Every other changed
net is routed as a whole on Metal2 and Metal3, in a session where every
other net is special wiring, and is spliced back. A tapped net routed as a
whole must lie on no path within 2 ns of its setup limit and have no wire
on Metal5. The one held net that moved, ``capacity_rdata[18]`` (7.6 ns of
setup slack), has a wire beside the input pin of read-data register 21 that
the new net could not clear. The history registers are stitched into
chain 4 right after the log cause register, ahead of its old neighbour, on
the same ungated ``pat_clk`` branch, so the chain grows by two.

2. Runs
-------

Three routing trials came first. With Metal4 as the top layer, four new
nets broke the antenna rule (cumulative ratio 204 to 311 against 200) and
layer jumpers found nothing to do (``GRT-0302 Inserted 0 jumpers``); with
Metal3 as the top layer every net is joined below the layer in question and
no antenna violation is left. With every tapped net given a branch from
its driver, the branch of the ``CMD_CLEAR`` decode shorted a held wire
(``_129_``) at its driver pin after 20 iterations, so only clock leaves
keep that form.

The runs are judged by the endpoint comparison against release 1.1 on each
release's sign-off extraction (``scripts/endpoint_compare.py``, six modes
and corners, 145,800 endpoints) and by sign-off's checks named:

=======  ==========================================  ========  ========  ============================================
Run      Change                                      Setup     Hold      Result
=======  ==========================================  ========  ========  ============================================
1.1      signoff_5                                   +0.0856   +0.0829
eco12_1  guard: clock nets and paths within 1.2 ns,  +0.0858   +0.0829   7 endpoints fail; resp_data[22], [26] and
         0.5 um                                                          [37] of the response crossing -116 ps
eco12_2  guard: paths within 2 ns                    +0.0859   +0.0829   3 endpoints fail: bus_wdata[12] -1.3 ps,
                                                                         read_body_q[23] and [59] -0.5 ps
eco12_3  guard clearance 1.5 um                      +0.0860   +0.0829   comparison passes; routing: 4 spacing
                                                                         violations against held wires
eco12_4  router's patches held too                   +0.0861   +0.0829   comparison passes; routing open only on
                                                                         the tool row; frozen, antenna pass
=======  ==========================================  ========  ========  ============================================

eco12_1: a new wire ran beside the output net of ``_1260_``, on a path of
the response crossing with 1.04 ns of slack before derating, and added
9.7 fF, which took 116 ps. Its nets were not guarded at 1.2 ns. eco12_2
guards every net of a path within 2 ns of its setup limit; the three
endpoints left lost 0.5 to 1.3 ps through a slew that rose on a guarded
net of the request FIFO near grid group 19, which new wires could pass at
0.5 um. eco12_3 keeps
new wires 1.5 um from guarded wires and passes the comparison at every mode
and corner.

eco12_3's full sign-off run (``make eco12-signoff``, 6 threads, beside the
rehearsal) failed two checks. ``routing`` found four Metal2 and Metal3
spacing violations between new and held wires, for example::

   Metal Spacing/Metal2: u_core/_0715_ and u_core/u_capacity/halt_drain_q at 1705.440 1830.545 um

``_0715_`` carries a router patch (``RECT ( -100 -570 100 0 )``) that the
path iterator of the routing session left out, so the session never saw
it: the new wire ended 0.17 um from it. eco12_4 holds the patches as well,
and its routing check is open only on the tool row. ``equiv`` failed on
``rdata_q[6]`` and ``rdata_q[7]`` after 2,360 s on the loaded machine, and
passed in 102 s when run alone on the same database; the configuration
gives release 1.2 a patience of 6. Every other check of that run passed,
among them ``frozen`` (base layers, Metal5 and above unchanged, two clock
sinks added), ``lvs``, ``rtl``, ``mutants``, ``power`` and ``ir``.

3. Masks
--------

``eco/mask_diff.py`` compared the sealed GDS of eco12_3 with release 1.1's
layer by layer::

   Metal1   0.177 um2    Via1   1.436 um2    Metal2   779.268 um2    Via2   15.559 um2
   Metal3   1344.297 um2 Via3   0.433 um2    Metal4   67.068 um2     Via4 and above: 0
   masks changed: 7 (Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3)

Metal1 and Via1 change under the new vias on spare pins, Metal4 and Via3
where tapped nets that had Metal4 wires are routed again on Metal2 and
Metal3. Activ, GatPoly, Metal5 and TopMetal fill are release 1.1's own
(``eco/refill.py``; a full refill would have changed none of them).

4. Before and after
-------------------

Release 1.1 in its release run signoff_5 against release 1.2 in eco12_3's
full sign-off run (its database differs from eco12_4's only in the four
rerouted spots) and eco12_4's partial run. Sign-off's figures; slack in ns
at the named corner, power at the workload's typical corner, static drop
at the workload power:

==============================  ==============  ==============  ==============
Figure                          1.1 signoff_5   1.2 eco12_3     1.2 eco12_4
==============================  ==============  ==============  ==============
Setup, func, slow               +0.085605       +0.085982       +0.086064
Setup, func, typical and fast   +1.954, +2.691  +1.954, +2.691  +1.954, +2.691
Hold, func, slow                +0.217890       +0.229490       +0.229479
Hold, func, fast                +0.082892       +0.082892       +0.082893
Cells added, removed, moved     529, 7, 0       0, 0, 0         0, 0, 0
Nets rerouted                   377 (on 1.0)    33 (on 1.1)     33 (on 1.1)
Power                           500.056 mW      500.072 mW      not run
Static drop, VDD                5.65 mV 0.471%  5.65 mV 0.471%  not run
Static drop, VSS                7.28 mV 0.607%  7.28 mV 0.607%  not run
Wire length                     5,044,156 um    5,050,978 um    5,051,030 um
pat_clk insertion, skew (own)   2.964, 0.636    2.964, 0.636    2.964, 0.636
==============================  ==============  ==============  ==============

At 1.25 times the workload power the own check read 0.588% on VDD and
0.758% on VSS for eco12_3. The endpoint comparison of eco12_3 and eco12_4
against 1.1 found no endpoint under 1 ns that lost more than 0.5 ps and
none above it that fell under 1 ns, at any mode and corner.

5. Rehearsal reh1
-----------------

``make signoff NUM_CORES=8 SIGNOFF_CORES=12`` from a clean clone of commit
6b3d8c3, with ``build/`` linked to an empty folder and the locked limits
beside the clone, timed the release run of release 1.2. While it ran the
1.0 flow, the clone was brought forward four times to the stage described
above (92ce062, 615173e, 7e69d7a and f629f73), by commits that change only
the 1.2 stage, its configuration and documents; the 1.2 stage ran at
f629f73. Development runs, a full 1.2 sign-off run and a CI dry run shared
the machine until 03:20, so the 1.0 stages ran slower than alone. Its
stages, from the log and the results' times:

=================================================  =============  ========
Stage                                              Time           Minutes
=================================================  =============  ========
1.0 flow from synthesis to the final GDS           00:52 - 01:44  52
Names, then the repair stage                       01:44 - 03:08  84
Final report and GDS again, names                  03:08 - 03:17  9
1.0 sign-off, parasitics and slack only            03:17 - 03:19  2
1.1 synthesis, patch and repair                    03:19 - 03:50  31
1.1 final report, GDS, seal ring and fill          03:50 - 04:02  12
1.1 digest check, sign-off of parasitics, clocks   04:02 - 04:06  4
1.2 synthesis and metal-only patch                 04:06 - 04:13  7
1.2 final report, GDS, seal ring and fill          04:13 - 04:22  9
1.2 sign-off and own checks                        04:22 - 05:52  90
Total (``/usr/bin/time``: 4:59:42)                 00:52 - 05:52  300
=================================================  =============  ========

The 1.0 partial sign-off gave setup +0.083483 ns and hold +0.082856 ns,
release 1.0's figures, and the final 1.1 DEF matched the digest of
signoff_5::

   PASS   digest  .../build/flow/results/ihp-sg13g2/blida_tpe/eco/6_final.def matches eco/release_1_1.digest

so the head rebuilds release 1.1 exactly. The 1.2 patch chose the same
spares, leaves and taps as eco12_4, routed with the same two rounds, and
wrote a final DEF with the same digest as eco12_4's
(``2701aace...``, ``scripts/def_digest.sh``).

The 1.2 sign-off gave::

   SIGNOFF OPEN blida_tpe_eco12 (not signed off): 29 passed; open: routing, electrical;
   not applicable: rebuilt, levels, record

open only on the two tool rows. ``lock``, ``frozen``, ``equiv`` (1,382 s),
``rtl``, ``drc``, ``lvs``, ``faults`` (10 of 10) and ``goals`` (10 of 10)
passed: no cell added, removed, moved or resized, 33 nets rerouted, setup
+0.086064 ns, hold +0.082893 ns, 500.07 mW, drop 5.65 mV (0.471%) on VDD
and 7.28 mV (0.607%) on VSS. The sealed GDS differs from release 1.1's on
the same seven masks as eco12_3's (``eco/mask_diff.py``). Every own check
passed (``make eco12-signoff: every check passed``): pad order, IR at 1.25
times, utilization with the used spares counted as function cells (56.65%
without spares), floorplan and scan (9,536 scan flip-flops, 45 spares left
out), reset simulation, pad load, signal layers, keep-out, clock tree
(insertion 2.964 ns, skew 0.636 ns, the history registers at 2.712 and
2.699 ns), capture timing, scan shift through the longer chain 4, and::

   endpoint_compare: PASS, 145800 endpoints over 6 modes and corners

The whole run took 5 hours, within the 6 hours asked of the release run,
on a machine that was shared during its first 2.5 hours.

6. Not done or not checked
--------------------------

- Hold is not mended: no new path came near release 1.1's worst hold, so no
  spare buffer was used for it.
- Metal4 and Via3 could be kept by giving tapped nets with Metal4 wires a
  branch instead of a new route; not tried.
- The rehearsal is not the release run: its clone moved forward during the
  run. The 1.2 views, timing summary and IR maps are to come from the
  release run and were not made.
