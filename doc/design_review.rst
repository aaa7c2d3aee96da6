.. ============================================================================
.. design_review.rst    Findings against the Blida-TPE plan
.. ============================================================================

===========================
Blida-TPE design review
===========================

1. Findings
===========

The plan was checked by working concrete cases through it: pin and area
counts against the floorplan, timing budgets across clock boundaries and
corners, the clock and power plans, and the hazards of the design itself.
Every finding below was shown with a failing case and led to a change of the
plan before design work began. The specification carries the result.

Severity is serious where the chip would lose data, give wrong results or fail
sign-off, and minor where a figure or a placement of the plan was wrong but
would have been caught by the flow.

A test or run marked planned does not exist yet, and a finding stays open
until its run passes. The bench results are those of the sign-off bench check
on the current RTL.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - After ``rst_n`` every site is stopped and its clock gate closed. A
       pattern load written to the site in that state never reaches the
       macro, because the pattern memory and the site registers were behind
       the gate, and the site later runs the power-up contents.
     - Serious
     - The pattern memory wrapper and the site registers are clocked ahead of
       the site's clock gate. The gate covers only the engine counters, the
       data generator, the delay line and the compare datapath.
     - Bench run ``load``, passing: load and configure a site straight after
       reset, start it and check its vectors.
   * - 2
     - The return FIFO read pointer stopped with the gated site clock while
       its write side stopped two or three cycles later, so every stop and
       start moved the occupancy. One step too many pairs every returned byte
       with the next vector's expected byte, a good device fails every strobe
       and the log fills to T2. A reset of one side alone left any occupancy.
     - Serious
     - The return capture, the return FIFO and both its pointers run on
       ungated clocks, also while the site is stopped. The host calibrates the
       round trip after every reset that touches a return FIFO.
     - Bench run ``alignment``, passing: repeated stops and starts at
       different ``ret_clk`` phases with a good device, no FAIL record
       allowed.
   * - 3
     - A single handshake register could not keep up with back-to-back
       two-byte packets on a link that cannot be stalled. A capture read
       during full-rate writing waited hundreds of cycles for a free bank and
       blocked every request behind it. Back-to-back reads asked for more
       outbound bytes than the link can carry.
     - Serious
     - Requests cross through an 8-entry asynchronous FIFO sized from the
       shortest packet. Capture reads are posted beside the banks and
       complete in the bank's first free cycle or at the stop or halt. One
       read is outstanding at a time, and a second one is dropped and
       flagged.
     - Bench runs ``host`` and ``allocator``, passing: back-to-back shortest
       packets, a capture read during full-rate writing followed at once by
       register writes, and a second read while one is outstanding.
   * - 4
     - A soft reset of the pattern domain cleared the drain FIFO write
       pointer but not the read pointer in the host domain, so the host side
       saw some 2000 stale entries and the pattern side saw a fill above the
       drain threshold and halted. A return-domain reset alone left the
       return FIFO at an apparent occupancy of 11, and a handshake reset on
       one side replayed its last request.
     - Serious
     - A crossing is reset as a unit. A soft reset of one domain also resets
       the far half of every FIFO and handshake that it shares, through a
       synchronizer in the far domain.
     - Bench run ``resets``, passing: each reset alone in mid-traffic, at
       its minimum length, in each cycle of a crossing transfer, with an
       access in the first cycle after the release.
   * - 5
     - Scan shift loaded an asserting value into a soft-reset bit or a reset
       synchronizer stage, which reset a whole domain asynchronously and
       cleared its chains in the middle of the shift.
     - Serious
     - In ``test_mode`` every domain's reset comes straight from ``rst_n``
       through a mux in the reset wrapper, the soft-reset bits are masked,
       and ``rst_n`` is held inactive during shift by case analysis.
     - Scan shift simulation through every chain on the routed netlist of
       run signoff_3, with alternating and random data: passes.
   * - 6
     - With a round trip of 14 cycles, the last strobe of a page fails while
       the engine already issues the address cycles of the next page. The
       delay line carried no page address, so neither the page record nor
       the drain entry could name the failing page.
     - Serious
     - A 4-entry page-address queue per site, pushed at each page mark and
       popped as the mark leaves the delay line. The specification gives the
       shortest page at the longest round trip, and a faster pattern sets
       ``PAGE_OVERRUN``.
     - Bench run ``pages``, passing: failing last strobes before a page
       change at a round trip of 32, and a pattern that marks pages too fast.
   * - 7
     - The forwarded clock pad and the data pads do not cancel. At 10 pF the
       ``drv_clk`` rise takes 4.11 ns (slow) and 1.83 ns (fast), a DQ
       disable arc 2.29 ns and 0.97 ns, and data falls are up to 0.6 ns
       faster than the clock rise. Against the 0 ns minimum output delay the
       DQ enables miss hold by about 1.5 ns (slow) and 0.7 ns (fast).
     - Serious
     - The budget states the residues, 0.6 ns on data and 2.2 ns (slow) or
       1.0 ns (fast) on each DQ enable. Hold delay on those paths closes
       them, paid from the setup margin of about 2 ns.
     - Per-port output hold in sign-off timing of run signoff_3: every
       drive and host output meets it at the slow, typical and fast corners
       (worst output hold +0.121 ns, ``host_txd[0]`` at the fast corner).
   * - 8
     - Eight rotated macros block Metal1 to Metal4, so the west records, the
       drain pushes and the register bus cross the SRAM field through the
       mid-channel. About 400 nets met about 480 tracks on Metal3 and Metal5 in a 100 um channel
       before via stacks and placed cells.
     - Serious
     - The mid-channel is about 200 um wide, from a track count, and carries
       a soft placement blockage. Over rotated macros the Metal5 straps lie
       along chosen supply pins, so the tracks between them stay free.
     - Global route of run signoff_3 with no overflow, and a detailed route
       with no violation (first seen on route_5, first route run record).
   * - 9
     - The plan counted 53% over the core less the keep-out, while the flow
       and the sign-off figure divide by the whole core and read 52.1%.
     - Minor
     - The plan keeps its rule because the keep-out can hold no cell. The
       flow sets the core area explicitly, and the floorplan check measures
       utilization by the same rule.
     - Floorplan check script in CI: 53.45% on the first placed run.
   * - 10
     - The cell estimate was misadded by about 1,300 cells, and a 64-bit
       queue entry was counted at 130 cells, although the kit has no enable
       flip-flop and an entry costs about 200.
     - Minor
     - The estimate is recounted to about 32,000 cells at ``MERGE_DEPTH`` 6,
       with about 800 cells for each step of the depth.
     - The first synthesis counted 44,647 cells at depth 6 and 42,138 at
       depth 4, about 1,250 cells a step, so ``MERGE_DEPTH`` is 4, the
       accepted value nearest the plan (merge depth run record).
   * - 11
     - A drain FIFO placed in the strip below the keep-out, rotated and
       685 um tall, reached about 200 um into the keep-out and was 385 um wide
       against the keep-out's 300 um.
     - Minor
     - The FIFO column stands west of the keep-out, and the host link and
       bridge take the 300 um strip below it.
     - Floorplan check script in CI: the first placed run showed a 39.86 um
       channel beside the drain FIFOs, which is being widened.
   * - 12
     - After a capacity halt the host starts a site again without clearing
       the log. W is already above T2, the reserve has been spent, and the
       new run overwrites the end of the log.
     - Serious
     - The halt is a level, held while W is above T2 or a drain FIFO is
       above ``DRAIN_T``. Every start is refused while it is set, flags
       ``START_REFUSED`` and writes no START marker.
     - Bench run ``capacity``, passing.
   * - 13
     - ``ret_clk`` drifts in phase against ``pat_clk`` during a long run. A
       read side that follows the empty flag slips by one sample, and the
       compare pairs each return with the wrong vector.
     - Serious
     - The read side waits for half full after reset and then reads every
       cycle whatever the empty flag says, so the distance between pointers
       absorbs two cycles of drift either way. A distance outside that range
       sets ``RET_SLIP``.
     - Bench run ``alignment``, passing, with ``ret_clk`` drifting both ways.
   * - 14
     - A site is stopped while ``drv_clk`` keeps running. The drive
       registers sit in the gated branch and keep the last vector, so the
       device sees a command or a driven DQ bus of no defined state.
     - Serious
     - The drive registers load the idle cycle (CLE 0, ALE 0, DQ released,
       data 0) from the first cycle after a stop, halt or reset.
     - Every bench run checks the drive pins in every cycle, stopped and
       halted sites included; all pass.
   * - 15
     - A halt or stop arrives in the middle of a page. The page never closes,
       so in page-level mode its fail count and its drain entry are lost.
     - Serious
     - A page mark belongs to the page's first vector. The stop or halt token
       closes the open run or page before its marker is written, and these
       records are counted in the capacity reserve.
     - Bench runs ``records`` and ``capacity``, passing.
   * - 16
     - In scan capture the ``ret_clk`` and ``host_clk`` branches are muxed to
       ``pat_clk`` but their trees were built for their own clocks, so
       crossings between the branches can race in capture.
     - Serious
     - A timing run of the project in capture mode, with every branch on
       ``pat_clk``, and hold repair on the crossings it reports.
     - Capture-mode timing script: on run signoff_3, after the routed-chip
       repair stage, which repairs capture hold with the other test-mode
       hold, every crossing group passes and the worst hold is +0.083 ns at
       the fast corner.
   * - 17
     - Metal fill is inserted on every layer, including Metal1 to Metal5 over
       the analog keep-out, which must stay empty through Metal5.
     - Serious
     - No-fill layers cover the keep-out on Metal1 to Metal5, and a check of
       the final GDS confirms that the square is empty through Metal5.
     - Keep-out check of the sealed and filled GDS of run signoff_3: no
       shape on any layer through Metal5. The check fails on a faulty copy.

2. Release 1.1 findings
=======================

The plan of release 1.1, the halt's cause in ``STATUS`` made as a functional
ECO on the routed release 1.0 chip with spare cells, was checked in the same
way. Its findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 18
     - A release 1.1 bench run on the release 1.0 RTL fails at the first
       ``STATUS`` read during a halt, and a release 1.1 RTL named for the
       release 1.0 chip fails the ``rtl`` check.
     - Serious
     - The releases keep separate sources and configurations. Release 1.0's
       RTL, bench, model, flow and configuration stay as released, and the
       1.1 change is a patch in ``eco/`` that make applies to a copy, with
       its own configuration ``blida_tpe_eco``.
     - The 1.1 bench on the 1.0 RTL fails at its first ``STATUS`` read
       during a halt (``halt 1 with HALT_LOG 0 and HALT_DRAIN 0``). Each
       release's bench passes on its own sources, and ``rtl`` and ``equiv``
       pass on the patched chip (run eco_3).
   * - 19
     - The ``[frozen]`` placement check fails on the swept cones, and on a
       repair that resizes, moves or refills start cells.
     - Serious
     - The seven swept gates stand under ``except`` with their reason. The
       repair adds cells only, and the patch takes out fill only under the
       cells that it adds.
     - ``frozen`` in run eco_3: placement passes, with no cell moved or
       resized.
   * - 20
     - Two new registers on a full eight-sink leaf, or one tie cell for a
       whole spare group, break the kit's fanout limit of 8, and no repair
       touches clock nets.
     - Serious
     - The patch chooses by query a leaf of the ungated ``pat_clk`` tree
       with at most six sinks near the halt register's arrival, gives each
       group three tie cells of at most eight inputs, and stops when a net
       that it touched has more than eight loads.
     - ``electrical`` fanout items in run eco_3, and the patch log (leaf of
       six sinks at 2.828 ns, the halt register's arrival).
   * - 21
     - The scan check on release 1.0's placement never sees the new
       registers, and on the patched chip counts every spare flip-flop as
       unstitched. A register stitched after a synchronizer's first stage
       fails the crossings check.
     - Serious
     - The scan and floorplan checks run on the patched database, with the
       spares left out by name. The new registers are stitched between two
       flip-flops of the ungated ``pat_clk`` branch, after one that is no
       synchronizer stage.
     - Floorplan check and scan shift simulation on the patched chip, and
       ``crossings`` in run eco_3.
   * - 22
     - A bar of a repair margin on the configuration bridge path fails
       before any change (release 1.0 has +0.083 ns against a 0.1 ns
       margin), and copied comparators on W, ``T2``, ``DRAIN_T`` and the
       fills load W, which starts the one-cycle grant path.
     - Serious
     - Every path is held to its signoff_3 value instead of a margin, and
       the two cause registers tap the halt's existing comparisons through
       an inverter each.
     - The patch's cone listing (two taps, no comparator copied).
       ``scripts/release_compare.py`` fails in run eco_3: the tapped net was
       routed again and W into the halt register lost 95 ps, and new wires'
       coupling cost the grant path 8.8 ps and the halt register's clock
       4.5 ps. With twice the spacing on rerouted nets (eco_4) the halt
       losses fell to 13 and 2.8 ps, and the grant path stayed 9.6 ps
       short. Clearance from critical nets (eco_5) and routing with every
       other net held as special wiring (eco_6: grant path -14.9 ps) did
       not do better; twice the spacing on the two tapped nets only (eco_7)
       took W into the halt register to -36 ps with the rerouting goal met.
       The release run signoff_5 (eco_3's stage) fails the comparison on
       the same 19 figures as eco_3. Open.

3. Release 1.2 findings
=======================

The plan of release 1.2, the halt history and the layout revision in
``STATUS`` made as a metal-only ECO on the released 1.1 chip with its
spares, was checked in the same way. Its findings are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 23
     - A 1.2 patch within the ``eco/*.patch`` glob changes release 1.1's
       sources, netlist, cones, goals, faults and CI runs.
     - Serious
     - The 1.2 patches stand in ``eco/release_1_2`` and are applied by
       ``make eco12-sources`` to a copy of their own after 1.1's, and
       release 1.2 has its own flow variant, patch stage, sign-off
       configuration and planted faults.
     - The digest of the final 1.1 DEF of run signoff_5
       (``eco/release_1_1.digest``) is checked before every 1.2 patch, and
       1.1's CI rows are unchanged.
   * - 24
     - The gates as first drawn need four AND-OR cells and two groups near
       the capacity controller that belong to the grant path's units.
     - Serious
     - The gates are planned against a group's contents (one AND-OR each),
       and the allocator's and merge queues' groups are never used. The
       read-data bits use an AND-OR, a NOR with inverted inputs into a
       multiplexer, and a NAND of inverted inputs.
     - The endpoint comparison of release 1.2 against 1.1 holds every
       endpoint of the grant path to its 1.1 slack within 0.5 ps.
   * - 25
     - The spare outputs, left open in 1.1, have no pin access under held
       Metal2 wires (run eco_6: 1,156 violations after its first route).
     - Serious
     - ``eco/pin_access.py`` lists, on the released 1.1 database, the free
       Via1 sites of every spare pin and the held nets that cover the
       others, and only spares with a free site on every pin are chosen.
       A held net that the router still cannot clear moves, is counted,
       and must lie on no clock and no path within 2 ns of its setup
       limit.
     - The router's own check in the patch stage (0 violations), and the
       ``nets_rerouted`` goal.
   * - 26
     - A release run that signs off 1.0, 1.1 and 1.2 in turn takes about
       7 hours or more.
     - Minor
     - ``make signoff`` takes release 1.0 and 1.1 only as far as 1.2 reads
       them (their extraction, worst slacks and port register spreads) and
       signs off 1.2 in full. ``make signoff-1-1`` keeps the full run of
       both earlier releases.
     - The rehearsal's and the release run's times by stage.
   * - 27
     - The 1.1 comparison reads only each path group's worst path and fails
       any loss, so it cannot apply a 1 ns floor and never sees an endpoint
       under 1 ns that is not its group's worst.
     - Serious
     - ``scripts/endpoint_slacks.tcl`` lists every endpoint's worst setup
       and hold slack per mode and corner on each release's own
       extraction, and ``scripts/endpoint_compare.py`` holds every endpoint
       under 1 ns to its 1.1 slack within 0.5 ps and every other one to
       1 ns.
     - The comparison's cases in ``scripts/check_cases.sh`` (17 planted
       faults, each seen to fail), and the comparison in the release run.
