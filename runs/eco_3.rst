.. ============================================================================
.. eco_3.rst    Release 1.1 patched into the routed release 1.0 chip
.. ============================================================================

Release 1.1 by ECO (eco_1 to eco_7, signoff_4, signoff_5)
=========================================================

Release 1.1 gives the halt's cause in ``STATUS`` bits 6 and 7. These runs
patched it into the routed release 1.0 database with ``make eco-synth
eco-patch`` and signed the result off with ``make eco-signoff``. The start
database is the renamed routed database of a clean-checkout build of commit
ddb71f8 (run signoff_3's own build, copied into this checkout's build
folder), so the runs start from release 1.0 exactly as ``make signoff``
rebuilds it. They are development runs (8 threads unless said). The release runs
are signoff_4 (section 6, built no 1.1 netlist) and signoff_5 (section 8,
release 1.1).

1. Patch
--------

``eco/cones.py`` compared the capacity controller of the 1.0 and 1.1
netlists by random simulation over the registers and module inputs. Two
registers were added and two changed::

   cones: added register halt_drain_q$_DFF_PN0_: D from ... ['D', 'inverted {_349_}'] ...
   cones: added register halt_log_q$_DFF_PN0_: D from ... ['D', 'inverted {_252_}'] ...
   cones: changed register rdata_q[6]$_DFF_PN0_: D from ... ['D', 'new 0'] ...
   cones: changed register rdata_q[7]$_DFF_PN0_: D from ... ['D', 'new 5'] ...
   cones: 4 registers changed, 8 gates copied

``_252_`` and ``_349_`` are the two inputs of the NAND gate in front of the
halt register, the complements of the log comparison and of the two drain
comparisons, so each new register taps one through an inverter of its own
and no comparator is copied. The read-data cones of bits 6 and 7 are copied
(eight gates), tapping the existing select decodes. ``eco/eco_patch.tcl``
then gave::

   Clock leaf clknet_leaf_169_clk_spine_3_net: 6 sinks, arrival 2.828 ns against 2.828 ns at the halt register (slow corner)
   Swept 7 gates of the old cones
   Stitched 2 registers into chain 4 ahead of u_core/g_bank\[1\].u_capture_bank.rdata\[54\]$_DFF_P_ (position 451)
   Spare groups: 19 beside units, 28 on the 300 um grid, 517 cells
   Patch: 12 cells added, 7 swept, 832 fill cells removed; 517 spare cells
   Nets rerouted: 180

The repair stage timed the patched chip on sign-off's extraction in every
mode at both corners and found nothing to repair::

   func     slow  setup     0.086 ns  u_core/u_config_bridge.bus_valid$_DFF_PN0_/D
   func     fast  hold      0.083 ns  u_core/g_site[3].u_site.u_memory.u_sram/u_macro/A_DIN[45]
   func     slow  slew and capacitance misses 0 and 0
   repair: no pin short of the hold target of 0.082856 ns, no cell added

The hold repair itself was run once on eco_1's patched chip with a target
of 0.095 ns: it put delay cells in front of the 3 memory pins short of it
and took fast hold from +0.083 to +0.095 ns, with setup unchanged at
+0.084 ns. That run was a probe and is not part of release 1.1.

2. Runs
-------

eco_1 signed off at ``SIGNOFF OPEN``, 29 checks passed, open only the two
tool rows that release 1.0 also has. Its own checks then showed two faults.

- The floorplan check stopped on the routed database: it read a routed
  wire's bounding box, which the database gives as an optional rectangle.
  It now decodes the wires. Decoded, it found one net of release 1.0
  itself 1 um inside its square. The check had taken the square's top from
  the database's core, which ends at the last row, 2.1 um below the core
  of the flow's settings and obstruction. With the square of the settings
  the net lies 1.1 um outside, and the GDS keep-out check agrees.
- The clock tree report gave pat_clk insertion 2.968 ns and skew 0.640 ns
  at the slow corner (eco_2, which differs from eco_1 only in the drain
  FIFOs' spare groups), against 2.964 and 0.636 ns in release 1.0. The
  router had rerouted 13 clock nets that the patch never touched, each
  within 2 um of a new cell, to reach the new pins. The latest sink's
  path runs through one of them, ``net14959`` of the south branch, which
  went from 69.8 to 71.2 fF and made the last stage 4.1 ps later.

For eco_3 the new cells keep 2 um clear of every clock wire on Metal1 to
Metal3. The router then rerouted no clock net but the new registers' own
leaf, and insertion and skew equal release 1.0's.

3. Before and after
-------------------

Release 1.0 is run signoff_3. Release 1.1 is run eco_3, by sign-off and
``scripts/release_compare.py``, which times both databases of the same
build. The figures are listed in the following table.

=========================================  ============  ============  ========
Figure                                     1.0           1.1           Held
                                           (signoff_3)   (eco_3)
=========================================  ============  ============  ========
Sign-off verdict                           OPEN, 27      OPEN, 29      yes
                                           passed        passed
Worst setup, func slow (config bridge)     +0.0835 ns    +0.0856 ns    yes
Worst hold, fast                           +0.0829 ns    +0.0829 ns    yes
Grant path, func slow                      +0.2414 ns    +0.2326 ns    no
Grant path, func fast                      +6.2117 ns    +6.2092 ns    no
W into the halt register, func slow        +6.9503 ns    +6.8555 ns    no
Worst path into the halt register, slow    +6.3614 ns    +6.3956 ns    yes
Halt register to engines 0 to 3, slow      +7.397 ns     +7.392 ns     no
                                           at least      at least
Engines' halt to issue, slow               +7.2028 ns    +7.2023 ns    yes
                                           at least      at least
Port-register spread, pat_clk func slow    0.2804 ns     0.2802 ns     yes
Port-register spread, shift slow           0.3219 ns     0.3217 ns     yes
pat_clk insertion, slow (own)              2.964 ns      2.964 ns      yes
pat_clk skew, slow (own)                   0.636 ns      0.636 ns      yes
Power, workload at typical                 500.040 mW    500.056 mW
Leakage, typical                           21.55 uW      21.66 uW
IR drop VDD, VSS                           0.4705%,      0.4705%,      yes
                                           0.6073%       0.6066%
Cells placed (spares apart)                59,970        59,978 and
                                                         517 spares
Cell area without spares (um2)             1,117,542     1,117,708
Spare cell area (um2)                                    7,931
Utilization of the final database (own)    56.64%        56.65%
Utilization with the spares (own)                        56.78%
Cells added, removed, resized, moved                     529, 7, 0, 0
Nets rerouted (frozen check)                             377
=========================================  ============  ============  ========

Release 1.1 loses slack on three path groups, so ``scripts/release_compare.py``
failed 19 of its figures (every corner) and ``make eco-signoff`` reported::

   release_compare: 19 figures worse: path/func/fast/grant_to_queue/setup: 6.2117 before, 6.2092 after; ...
   make eco-signoff: failed: release_compare

Every other own check passed: floorplan and scan on the patched database
(9,534 flip-flops in 8 chains, 47 spares left out by name), scan shift
through the new chain lengths (chain 4: 1,194), reset simulation, pad load,
signal layers, keep-out of the sealed GDS, pad order, IR at 1.25 times,
capture timing, and the clock tree with the two new registers at 2.701 ns
against sinks of 2.328 to 2.964 ns (slow).

The causes, read from the paths of both databases:

- W into the halt register (-95 ps, slow). The tapped net ``_252_`` was
  routed again as a whole and went from 15.6 to 25.0 fF, which slowed the
  NAND in front of the halt register by 74 ps.
- Halt register to the engines (-5 ps). The halt register's clock arrives
  4.5 ps later: the spine's ``clkbuf_1_1_0_clk_spine_3_net`` kept its wire
  but took 3.7 fF of coupling from new wires beside it (104.5 to 108.2 fF).
- Grant path (-8.8 ps). A buffer net of site 3's merge queue
  (``fanout3113``) took 1.5 fF of coupling, next to the site 3 merge queue
  spare group, and its stage became 6.8 ps slower.

The slacks stay far above zero, but the specification of release 1.1 holds
each of these paths to its release 1.0 value.

4. Two more attempts
--------------------

Both were judged by ``scripts/timing_paths.tcl`` and the clock tree report
on the repair stage's extraction, which is sign-off's own, without a full
sign-off run. Slacks are at the slow corner, against release 1.0.

- eco_4: every rerouted net but the clock leaf takes twice the minimum
  spacing on Metal2 to Metal5 (a non-default rule), against the coupling of
  new wires. W into the halt register went from -95 to -13 ps and the halt
  register to the engines from -5 to -2.8 ps, while the grant path stayed at
  -9.6 ps and the worst path read +0.0831 ns against +0.0835 ns. Insertion
  and skew stayed equal to release 1.0's.
- eco_5: new cells also kept 2 um clear of the wires of the 97 nets on paths
  within 0.5 ns of setup. The grant path stayed at -9.7 ps: its net
  (``net3112`` of site 3's merge queue) kept its wire and still took 1.5 fF
  from a neighbour, so the source is a neighbouring wire that the router
  moved, not a cell under it. W into the halt register went back to -28 ps,
  so this clearance was taken out again and the stage is eco_4's.

The grant path's loss therefore comes from a neighbour that the router
reroutes without being asked, and holding it needs the untouched nets held
in place during the ECO route, as special wiring, which no attempt has done
yet. The halt paths need the tapped net's old wire kept with only the new
branch added. Both stay open with the figures of eco_4.

5. Fourth attempt: held routing (eco_6)
---------------------------------------

The detailed router moves wires of nets that it is not asked to route, and
neither the FIXED wire type nor dont_touch stops it. Run eco_6 held them: the
patch session wrote the DEF of the patched chip, and a scratch session read
it, turned every routed net but the changed ones into special wiring, shape
by shape, routed only the changed nets, and the patch session copied their
wires back item by item (``eco/held_route.py`` and ``splice_wires``, commit
32be1b5; a test on 40 rerouted nets of the capacity controller copied every
wire exactly, item and coordinate). What the run showed:

- With every neighbour held, the 517 spare cells' and the new cells' pins
  had no access: their rows' Metal2 tracks carry wires of other nets. The
  first trial left 1,156 violations after two iterations, nearly all
  shorts of tie nets against held wires. Held nets with a wire on Metal1
  or Metal2 within 0.3 um of a pin to route were therefore routed as well:
  432 of them, 612 nets in all.
- Blockages 0.5 um wide around the 2,130 guarded nets' wires (every clock
  net and the 96 nets of paths within 0.5 ns of setup) left 192 of 240
  violations against those blockages after 16 iterations, since the nets
  routed again had run beside clock wires; they were taken out.
- Without them, the scratch route stood at 81 violations after 10
  iterations (from the 12th iteration on, one iteration took over 20
  minutes), and this session's own router cleared them in three
  iterations, free to move wires again. Three rounds of diodes followed.

Against release 1.0, on the repair stage's sign-off extraction
(``scripts/timing_paths.tcl`` and ``scripts/release_compare.py``, slow
corner): grant path -14.9 ps (eco_4: -9.6 ps), W into the halt register
-23.7 ps (-13.2 ps), halt register to engines -10.9 ps (-2.8 ps), worst
setup +0.0878 ns against +0.0835 ns; 21 figures worse in all. The grant
path's worst start moved from site 1's merge queue to site 2's, whose net
``net9075`` (185 fF, across the spine) kept its wire and took 3.5 fF from
wires routed beside it; the guarded list had missed it, since it took each
endpoint's worst path only. The held routing was taken out again
(dc2c4f9), and the stage is eco_4's.

6. Release run signoff_4
------------------------

``make signoff NUM_CORES=8 SIGNOFF_CORES=12`` from a clean clone of commit
470cb60 (the eco_4 stage), with ``build/`` linked to an empty folder,
rebuilt release 1.0 and gave::

   SIGNOFF OPEN blida_tpe (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

with the same figures as signoff_3 (setup +0.083483 ns, hold +0.082856 ns,
power 500.04 mW; ``runs/signoff.csv`` unchanged), and every own check of
release 1.0 passed (pad order, IR at 1.25 times, floorplan, reset
simulation, pad load, signal layers, keep-out, clock tree with insertion
2.964 ns and skew 0.636 ns, capture timing, scan shift). Its release 1.1
half built nothing: ``make eco-synth`` passed the sorted source listing to
the flow with its newlines, the flow found no rule for the first file, and
``make eco-signoff`` then failed on every check for want of a database::

   make signoff: failed: eco_build eco_signoff

Development runs had kept a 1.1 netlist from before the listing was
sorted, so the fault showed only from a clean checkout. Commit 8a3bbea
joins the listing into one line; ``make eco-synth`` then gave the same
netlist as before, byte for byte.

In the same build, after 8a3bbea, ``make eco-synth eco-patch eco-signoff``
(8 threads, sign-off at 12) then gave the committed eco_4 stage its first
sign-off run. It is not a release run: the checkout was updated in the
middle and the 1.1 half ran apart from the 1.0 half::

   SIGNOFF FAIL blida_tpe_eco (not signed off): 28 passed; failed: goals; open: routing, electrical; not applicable: rebuilt, levels, record
   fail nets_rerouted: 510 (at most 450)
   fail setup_slack_ns: 0.083091 (at least 0.0834)

``frozen``, ``equiv``, ``rtl``, ``faults``, ``drc`` and ``lvs`` passed
(529 cells added, 7 removed, none moved or resized; hold +0.0831 ns, power
500.05 mW). Twice the spacing on the changed nets made the router move
more neighbours (510 nets rerouted against 377 in eco_3) and took the
worst setup slack 0.4 ps below release 1.0's, so eco_4's stage
misses two of its own goals that eco_3's met. Its own checks were still
running when this record was written and are not reported here.

7. Fifth attempt: spacing on the tapped nets only (eco_7)
---------------------------------------------------------

The release run signoff_5 (section 8) carries the eco_3 stage, which met
its goals where eco_4 failed two. Run eco_7 is eco_3 with twice the minimum
spacing on Metal2 to Metal5 on the two tapped comparison nets alone
(``_252_`` and ``_349_``), so that the router moves no more neighbours than
in eco_3. It patched signoff_5's own rebuilt 1.0 database with that run's
1.0 extraction, at 4 threads (eco_3 ran at 8, so the routes differ by more
than the rule), beside signoff_5's 1.0 sign-off run::

   Twice the spacing on the tapped net u_core/u_capacity/_252_
   Twice the spacing on the tapped net u_core/u_capacity/_349_
   Nets rerouted: 180
   repair: no pin short of the hold target of 0.082856 ns, no cell added

``signoff run signoff/blida_tpe_eco.toml --only frozen`` on the repaired
database passed: 529 cells added, 7 removed, none moved or resized, 384
nets rerouted (eco_3: 377; goal at most 450). On the repair stage's
extraction against signoff_5's 1.0 figures (``scripts/timing_paths.tcl``,
the clock tree report and ``scripts/release_compare.py``), slow corner:

=====================================  ==========  ==========  ==========
Figure                                 1.0         eco_7       eco_3
=====================================  ==========  ==========  ==========
Worst setup, func                      +0.0835     +0.0835     +0.0856
Grant path                             +0.2414     +0.2326     +0.2326
W into the halt register               +6.9503     +6.9142     +6.8555
Halt register to engine 1 (worst)      +7.3966     +7.3927     +7.392
pat_clk insertion and skew             2.964,      2.964,      2.964,
                                       0.636       0.636       0.636
Figures worse (every corner)                       19          19
=====================================  ==========  ==========  ==========

W into the halt register lost 36 ps against 95 ps in eco_3, and the halt
register to the engines 3.5 to 4.0 ps against 5 ps; the grant path lost the
same 8.8 ps as in eco_3. The tapped net ``_252_`` took 12.4 fF of wire in
the extraction against 11.5 fF in release 1.0, so most of what is left is
the inverter's own input, 2.7 fF (``sg13g2_inv_1``; the smallest input of
the kit's inverters and buffers is ``sg13g2_buf_1``'s 2.1 fF). At the
7.9 ps per fF that the path showed in eco_3, that input alone costs about
21 ps, so no tap through a gate input holds this path to release 1.0
without a stronger driver of ``_252_``, which would resize a start cell
(an estimate from that slope, not a run).
eco_7 had no full sign-off run and no own checks beyond these; it is the
committed stage after the release commit, and the next release run would
sign it off.

8. Release run signoff_5
------------------------

``make signoff NUM_CORES=8 SIGNOFF_CORES=12`` from a clean clone of commit
fd94479, which returned the stage to eco_3's (no spacing rule; commit
fd94479 says why), is run signoff_5 (``runs/signoff_5.rst``). It rebuilt
release 1.0 with signoff_3's figures and patched release 1.1 with eco_3's
figures to the last digit (setup +0.085605 ns, 377 nets rerouted), and gave
``SIGNOFF OPEN`` for both, open only on the two tool rows, with ``lock``,
``frozen``, ``equiv``, ``rtl``, ``faults`` and ``goals`` passing on 1.1. Of
the own checks only ``scripts/release_compare.py`` failed, on the same 19
figures as in eco_3. This is release 1.1.

9. Not done or not checked
--------------------------

- Release 1.1 loses slack against release 1.0 on three path groups in the
  release run (section 8); no attempt held them, and the best figures of
  each are in the README's section Release 1.1.
- eco_5, eco_6 and eco_7 had no sign-off run and no own checks beyond the
  timing paths, the clock tree report and, for eco_7, the ``frozen`` check.
  eco_7 ran at 4 threads, the release stage at 8, so its figures are not
  those that a release run of it would give.
- The clock leaf and the new registers' place depend on the 1.0 database;
  a release run that rebuilds 1.0 identically (the flow is repeatable at a
  fixed thread count) gives the same patch.
- The random mutant draw of sign-off did not land on the new logic in any
  of six draws, so five planted faults of it (``tests/cases/faults``) stand
  as ``[[fault]]`` entries, and the bench catches all five. A sixth fault,
  ``HALT_LOG`` reset to 1, was not caught and was dropped from the list: a
  ``STATUS`` read is refused during a pattern-domain reset and for 8 host
  cycles after it, by which time the register has its first value, so no
  pin shows its reset value.
