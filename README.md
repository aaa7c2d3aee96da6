# Blida-TPE

Blida-TPE is a four-site NAND flash tester pattern and fail-capture chip in
IHP SG13G2. Each site runs a microcoded pattern from its own 512 x 64 SRAM at
one vector per 100 MHz pattern clock cycle, drives CLE, ALE and DQ[7:0] of its
device, compares what the device returns over a calibrated round trip, and
writes compressed 64-bit fail records through a one-cycle 4 x 4 crossbar into
an interleaved capture log of four 1024 x 64 banks. Failing page addresses
drain to the host over a byte-wide link through two 1024 x 32 two-port FIFOs.
The chip is one flat level, `blida_tpe`, with its 86-pad ring, 46,213
synthesized cells and ten SRAM macros on a 3,158.40 um square die with a
2,432.64 um core.

![Sealed chip, run signoff_10](runs/signoff_10.png)

No release is **signed off**: the sign-off verdict of release 1.2 is
SIGNOFF OPEN, not SIGNOFF PASS. Every check of the sign-off command passes
except two items that are faults of the command, each listed in
`signoff/pending` with an own check standing in: the capacitance check
charges each DQ pad with its own pin capacitance on top of the 10 pF board
load, and the routing check counts the bond-pad ports as routing above
Metal5. Every timing, clock, electrical limit of the core, DRC, LVS and IR
check passes. Two checks of the sealed GDS that sign-off does not make
stand beside it: the kit's antenna deck with the SRAMs' own metal and a
diode counted only from the layer that joins it, and the kit's decks on the
pad ring with the pads' own cuts (see below for their results).

Release 1.2's layout is that of run signoff_10. Its two core rings stand
5 um apart on TopMetal2, for the kit's recommended wide-line space TM2.bR,
which the earlier layout of signoff_8 broke twice with its rings 3 um
apart; the project's own measure of that rule finds no marker on the whole
sealed GDS of signoff_10 (`make tm2-gds`).

## Release 1.2

Release 1.2 is the chip that `make signoff` builds from the RTL of this
checkout. Its function is release 1.0's with two additions to `STATUS` (the
specification, section 5): the halt's cause in bits 6 (`HALT_LOG`) and 7
(`HALT_DRAIN`), first made in release 1.1, and the halt's history in bits 16
(`HALTED_LOG`) and 17 (`HALTED_DRAIN`) with `REVISION` = 2 in bits 23:20. In
test mode it also differs from the earlier chips in three ways. `HOST_CONTROL`
bit 0 no longer makes the host link refuse packets while `test_mode` is 1,
every site releases its DQ pads while `scan_en` is 1, and no SRAM is written
or read while `scan_en` is 1, so every memory keeps its contents through scan
shift (the interface, sections 2.3 and 8).

Release 1.2 is laid out anew by the flow from its RTL, with no spare
cells. The earlier releases' ECOs are not part of the build. Their scripts
and patches stay in `eco/` (with `scripts/def_digest.sh`,
`scripts/endpoint_slacks.tcl`, `scripts/endpoint_compare.py` and
`scripts/release_compare.py`), and they run at commit 0b90987: there, `make
signoff-1-1` rebuilds release 1.0 and its ECO to release 1.1, and `make
signoff` builds the metal-only patch of release 1.1 (runs eco12_1 to
eco12_4 and the rehearsal reh1, `runs/eco12.rst`) that first carried the
halt history.

The layout of run signoff_10 (`runs/signoff_9.rst`) replaces those of
runs signoff_6 to signoff_8, from the same RTL:

- The two core rings, and the two 20 um pieces of each 40 um pad strap,
  stand 5 um apart on TopMetal2 (the floorplan notes, section 8.1), for the
  kit's wide-line TopMetal2 space TM2.bR; signoff_8's rings stood 3 um apart
  over some 2,480 um on the north and south sides. The VDD and VSS feed
  points of the sign-off configuration follow the moved straps.
- The VDD pad straps are TopMetal2 laid on the VDD pads' own TopMetal2 pins,
  with no TopVia2 over the pads' own cuts (the floorplan notes, section
  8.1); an array there breaks the kit's TV2.a and TV2.b inside the pad,
  where sign-off's DRC does not look (the check case of
  `scripts/pad_ring_drc.sh` shows it on one pad).
- Each SRAM input that a cell drives, and each cell input that an SRAM
  drives, has an antenna diode placed before the router's first pass (the
  floorplan notes, section 4.3): 736 and 576 diodes.
- A setup stage after the clock ECO (`make setup-eco`) runs an electrical
  round and strengthens the slow cells of paths under 0.1 ns of setup, both
  on sign-off's extraction (+0.074 to +0.141 ns on this layout).
- A strap stage after it (`make strap-eco`, `flow/strap_gaps.tcl`) fills a
  TopMetal2 gap under the kit's 2.0 um space between a pad strap and a grid
  stripe of the same net. On this layout the 5 um gap between the pieces of
  the west VDD strap held a VDD stripe 0.38 and 0.62 um from the pieces:
  run signoff_9, on the chip before that stage, failed sign-off's DRC on
  TM2.b at (335.88, 1625.69) and (335.88, 1630.19), and the project's
  pad-ring check found the same two places. The stage filled the two gaps,
  12 um each, and changed nothing else.

The chip of signoff_10 was built in stages in one clean clone: the flow at
9be5bae (run rel15_flow), the repair, clock and setup stages and sign-off
run signoff_9 at b44b57d (the commits after 9be5bae up to it change no input of the flow),
then the strap stage, names, seal and `make signoff-checks` at 4233a47. No
single `make signoff` has run at 4233a47 or later; there it runs these
stages in the same order from synthesis. The run's verdict:

    SIGNOFF OPEN blida_tpe (not signed off): 28 passed; open: routing,
    electrical; not applicable: frozen, rebuilt, levels, record

Sign-off's DRC ran the kit's 863 rules and density with no marker, and
noted, without counting them, 1,244 markers inside the kit's black boxes
where a bond pad meets its I/O cell. Every own check of that `make
signoff-checks` passed (78 minutes at 10 threads for the sign-off command):
the pad-ring check found no marker but the 2,563 that the kit's cells make
alone, the TopMetal2 measure (`make tm2-gds`) no TM2.bR pair on the whole
sealed GDS, and the antenna check no marker over 220, with one gate
standing at 200.4 (below).

The open rows of the release, as `signoff/pending` holds them:

| Row | Reason |
|---|---|
| `blida_tpe:electrical:capacitance/*` | tool: the 32 DQ pads are charged with their own 0.37 to 0.39 pF pin capacitance on top of the 10 pF board load (10.39 pF at slow against the 10 pF range of their tables); `scripts/pad_load.py` holds the board load to each pad's tables and passes |
| `blida_tpe:routing:top_layer` | tool: the 66 signal ports are bond-pad pins on TopMetal2 and are counted as routing; `scripts/signal_layers.tcl` finds no signal or clock wiring above Metal5 |

Sign-off does not judge two things that the project's checks of the sealed
GDS cover: its antenna check and the router's read the SRAMs from their
LEF, without the metal and gates inside them, and its DRC reads the kit's
pads as black boxes, so it sees no cut of ours over a pad's own cuts.
`scripts/antenna_gds.sh` and `scripts/pad_ring_drc.sh` stand in, and each
is seen to fail on a faulty layout in CI.

`make views` (`doc/integration.rst`, section 8) ran on signoff_10's
database and its comparison passed at every corner; the timing summary
(`doc/timing_summary.rst`) comes from signoff_10. The IR maps
(`runs/ir_final_signoff_6.rst`) are an earlier layout's and were not drawn
again. A dry run of CI in a fresh clone of 4233a47, with an empty HOME and
the system's python3 first on the path, passed 11 steps and failed 2, in
1,612 seconds: the pad order check and its check case stopped on a missing
docutils module, which the system's python3 lacked and `.ci/run` did not
install. `.ci/run` now installs it (9f45977); a dry run of 9f45977 in the
same way passed, 13 passed and 0 failed, in 1,567 seconds on an otherwise
idle machine. Later commits change documents and run records only.

## Earlier releases

| Release | Commit | Run | How it was built | Verdict |
|---|---|---|---|---|
| 1.0 | ddb71f8 | signoff_3 (`runs/signoff_3.rst`) | the flow from the frozen RTL | SIGNOFF OPEN on the two tool rows |
| 1.1 | fd94479 | signoff_5 (`runs/signoff_5.rst`) | ECO on the routed 1.0 chip, with 517 spare cells | SIGNOFF OPEN on the two tool rows; loses slack against 1.0 on three path groups (up to 95 ps) |
| 1.2 by metal-only patch | 0b90987 | rehearsal reh1 (`runs/eco12.rst`) | 12 spares of the 1.1 chip wired in the metal layers | SIGNOFF OPEN on the two tool rows; never released |
| 1.2, first layout | b543590 | signoff_6 and signoff_7 (`runs/signoff_6.rst`) | the flow from the RTL, in stages from a clean clone | SIGNOFF OPEN on the two tool rows; VDD straps with TopVia2 over the VDD pads' own cuts, and no diodes at the SRAMs' pins; replaced by signoff_8's layout |
| 1.2, layout of signoff_8 | 2043842 | signoff_8 (`runs/signoff_8.rst`) | the flow from the RTL, in stages in the working checkout's build folder | SIGNOFF OPEN on the two tool rows; core rings 3 um apart on TopMetal2, 2 markers of the kit's TM2.bR at (1579.20, 345.38) and (1579.20, 2810.92) that sign-off does not show; replaced by signoff_10's layout |

To build release 1.0, 1.1 or an earlier layout of 1.2, check out its commit
and run `make signoff` there.

## Targets and results

The figures of release 1.2 come from run signoff_10, those of its earlier
layout from run signoff_8: sign-off's own figures, and the project's
scripts in the same `make signoff-checks` where marked own.

| Target | Bar | Release 1.2, layout of signoff_8 | Release 1.2 (signoff_10) | Status |
|---|---|---|---|---|
| Bench on the RTL | every run passes | 17 of 17 items (12 runs, test mode in the host run) | same | met |
| Vectors per site per cycle, power-virus run | at least 1.0 | 1.0 | 1.0 | met |
| Bank writes per cycle, power-virus run | at least 4.0 | 4.0 | 4.0 | met |
| Coverage, lines and branches | 90% each | 100% and 100% | 100% and 100% | met |
| Mutants caught, all and control | 85% and 70% | 93.3% and 95.0% | 93.3% and 95.0% | met |
| Planted faults caught | every one | 18 of 18 | 18 of 18 | met |
| Gate-level bench, equivalence, structure, crossings | pass | pass | pass | met |
| Cells | about 32,000 planned, 64,000 ceiling | 46,213 synthesized, 43,211 logic | same | over the plan, within the ceiling |
| Die area | at most 9,975,491 um2 | 9,975,491 um2 (3,158.40 um square) | same | met |
| Utilization (own, core less keep-out) | 53% at the start | 53.07% at the start, 56.71% final, no spares | 53.07% at the start, 56.68% final, no spares | met |
| Setup, func, slow, typical and fast, 0.3 ns uncertainty, 5% OCV | at least 0 | +0.259, +1.853 and +2.599 ns | +0.141, +1.865 and +2.607 ns | met |
| Hold, func, slow, typical and fast, 50 ps uncertainty | at least 0 | +0.156, +0.125 and +0.083 ns | +0.135, +0.127 and +0.093 ns | met |
| Setup and hold, shift at 25 MHz, tester inputs at 9 to 11 ns | at least 0 | +15.194 ns setup, +0.020 ns hold | +15.151 ns setup, +0.014 ns hold | met |
| Capture-mode hold (own) | at least 0 | +0.156 ns slow, +0.020 ns fast | +0.135 ns slow, +0.014 ns fast | met |
| pat_clk insertion delay from the pad (own) | at most 3.5 ns | 2.903 ns slow | 2.865 ns slow | met |
| pat_clk skew over every sink (own) | at most 0.8 ns | 0.748 ns slow, 0.381 ns fast | 0.718 ns slow, 0.360 ns fast | met |
| Port-register spread against the mean | 0.5 ns func, 1.2 ns shift | ret_clk 0.202, pat_clk 0.205, host_clk 0.141 ns func; 0.912 ns shift | ret_clk 0.319, pat_clk 0.233, host_clk 0.133 ns func; 1.054 ns shift | met |
| Clock-pin slew, typical | at most 150 ps | 68.7 ps | 69.2 ps | met |
| Slew | Liberty and SDC limits | no pin over at any corner | no pin over at any corner | met |
| Capacitance, core nets | Liberty limits | no net over at any corner | no net over at any corner | met |
| Capacitance, pads | pads to their tables | the 32 DQ pads charged with their own pin capacitance | same | tool row |
| Board load within the pads' delay tables (own) | 10 pF | within 10 pF (DQ) and 30 pF (outputs) | same | met |
| Static IR drop at the power-virus power | at most 1.6% | 0.601% (VSS), 7.21 mV | 0.603% (VSS), 7.24 mV | met |
| Static IR drop at 1.25 times (own) | at most 2% | 0.751% (VSS) | 0.754% (VSS) | met |
| Power, workload at typical | reported | 500.38 mW, 346.2 mW in the pads | 500.26 mW, 346.2 mW in the pads |  |
| Signal routing on Metal1 to Metal5 | nothing above Metal5 | sign-off counts the bond-pad ports; own check: none | same | tool row |
| Router violations, antennas (sign-off, from the LEF) | none | none | none | met |
| Antenna ratios of the sealed GDS, SRAMs' metal included, a diode from the layer that joins it (own) | kit's 200; up to 220 listed as standing | no marker over 220; three gates standing at 200.5, 200.9 and 209.9 | no marker over 220; one gate standing at 200.4 | met within the allowance; the one is over the kit's 200 |
| Kit's main deck and extra rules on the pad ring, pads' cuts included (own) | no marker but the kit's cells' own | no marker but the 2,563 of the kit's cells alone, no TopVia2 marker (the check then had no working TM2.bR) | no marker but the 2,563 of the kit's cells alone; no TopVia2 marker, no TM2.bR (own measure); signoff_9, before the strap stage: 4 markers of TM2.b at the west VDD strap | met |
| Wide-line TopMetal2 space TM2.bR: 5 um beside a line wider than 5 um over a run of more than 50 um (kit's recommended rule; own measure) | no marker | 2 markers, the core rings 3.0 um apart over some 2,480 um at (1579.20, 345.38) and (1579.20, 2810.92); not measured in that run | no marker on the whole sealed GDS (`make tm2-gds`, 247 TopMetal2 polygons) nor on the pad-ring cuts | met by the own measure; the kit's deck gives no marker on this KLayout in any case |
| Keep-out empty through Metal5 on the final GDS (own) | no shape | none | none | met |
| Scan shift through every chain (own) | pass | 8 chains of 1,192, 9,536 flip-flops | same | met |
| DQ enables and SRAM enables at 0 through scan shift (own) | every cycle | 32 DQ and 36 SRAM enable pins, 3,704 cycles | same | met |
| Pad order against the floorplan (own) | every pad | 86 pads | 86 pads | met |
| DRC of the sealed GDS, kit's rules and density | no marker | none | none (signoff_9, before the strap stage: 2 markers of TM2.b) | met |
| LVS of the sealed GDS | every pin on its net | pass | pass | met |

## Open items

Every open item of the sign-off command stands in `signoff/pending`.

- `blida_tpe:drc:rule/TM2.bR`: the layout of signoff_8 (commit 2043842)
  has 2 markers of 'Min. space beside a line wider than 5.0 um, over a run
  of more than 50.0 um, is 5.0 um' at (1579.20, 345.38) and (1579.20,
  2810.92) in `blida_tpe`, its two 12 um core rings 3.0 um apart on
  TopMetal2 along the south and north sides; a chip built at that commit
  carries them. Release 1.2's layout of signoff_10 has no marker of the
  rule by the project's measure, on the whole sealed GDS, on the pad-ring
  cuts and on the floorplan grid. Neither sign-off's DRC nor the kit's
  deck judges the rule here: the deck's form of TM2.bR (a two-layer
  separation with a projection limit) gives no marker with KLayout 0.30.8,
  even for two 12 um lines 3 um apart over 400 um, so the rule rests on
  `scripts/tm2_wide_space.py` alone, which measures it from the rule's
  text (a space check of merged TopMetal2 with a projection over 50 um,
  kept where one edge lies on a part wider than 5 um).
- `flow/pad_straps.tcl` keeps a strap 5 um from the other net's shapes but
  not clear of its own net's grid stripes, which run out to the ring's
  outer edge; on this layout the gap between the pieces of the west VDD
  strap fell beside a VDD stripe and broke TM2.b twice (run signoff_9).
  The strap stage (`make strap-eco`) fills such gaps on the chip after the
  setup stage. Laying the straps clear of the stripes in the floorplan
  step would change the floorplan database and the whole build, which has
  not been run.

- The capacitance check charges each DQ pad with its own 0.37 to 0.39 pF pin
  capacitance on top of the required 10 pF board load, and holds the sum to
  the pad's 10 pF table range. The pad's own capacitance belongs to the
  characterized cell, so the item is taken as a fault of the command, and
  `scripts/pad_load.py` holds the board load to the table range instead (it
  passes). The output-only pads, whose tables run to 30 pF, pass the check.
- Sign-off's routing check counts the chip's signal ports, which are bond-pad
  pins on TopMetal2, as routing above Metal5. That item is listed as a fault
  of the command (tried again in run signoff_10), and
  `scripts/signal_layers.tcl` stands in.
- Sign-off does not judge the SRAMs' own metal and gates in its antenna
  check, nor cuts inside the kit's pads in its DRC; the project's checks
  of the sealed GDS stand in (`scripts/antenna_gds.sh`,
  `scripts/pad_ring_drc.sh`). The antenna check uses a run-time copy of
  the kit's deck, edited so that a diode or driver counts only from the
  layer that joins it, and lets a marker of a cumulative ratio up to 220
  stand against the kit's 200, listed with its ratio. In signoff_10 one
  gate stands, at 200.4 from Metal4 on, inside the cell of site 0's
  `stop_q` register (`u_core/g_site[0].u_site.u_engine/stop_q`, at (544.2,
  2092.4)); which of its inputs was not read. It is over the kit's limit
  and is not mended. (signoff_8 had three, at 200.5 to 209.9.)
- The antenna diodes at the SRAMs stand at least 20 um from their pins,
  since the rows end 20 um from every macro, and 48 of the 1,312 stand
  over 60 um away, where the edge is crowded (drain FIFO 0's data inputs,
  up to 122.8 um). A diode counts only once the route joins it, and the
  router chooses the layers of that route.
- The chip of signoff_10 was built in stages in one clean clone
  (`runs/signoff_9.rst`): the flow at 9be5bae, the repair, clock and setup
  stages at b44b57d, the strap stage and sign-off at 4233a47. No single
  `make signoff` has run at 4233a47 or later.
- The layout has no spare cells. Release 1.1's 517 spares came with its ECO,
  and the flow that now builds the chip places none, so a later fix of
  release 1.2 in the metal layers alone has no cells to wire. The plan of
  the spare groups stands in `doc/floorplan.rst`, section 10.
- Three mutants of sign-off's draw survive the bench because no chip pin
  can see them. Site 0's clock gate test enable stuck at 0 matters only
  while `scan_en` is 1, where the specification defines no output but the
  scan chain ends. Drain FIFO 0's write enable stuck at 1 writes its macro
  in every cycle, but always at the write pointer, a slot that holds no
  unread entry, since the drain halt stops the sites long before a FIFO
  fills, and a pattern-domain reset empties the FIFO after any scan shift;
  the scan shift simulation sees that enable on the netlist instead. Bit
  12 of a site's record count stuck at 0 is never reached, because a site
  writes at most 3,970 records between log clears.
- Shift and capture hold at the fast corner is +0.014 ns, at the first
  stage of drain FIFO 0's write-pointer synchronizer. The repair stage's
  test-mode hold round did not reach its 0.1 ns margin there.
- The router's antenna repair adds diodes to a net at each round, and the
  ECO rounds reroute: in signoff_8 the `test_mode` net from its pad carried 19 diodes,
  and its slew passed the pad pin's limit until the setup stage's
  electrical round buffered it. The antenna loop of an ECO stage's route
  also ran the detailed router three more times after a round that found
  no violation (2 to 4 minutes each in the setup stage).
- `pat_clk` skew over every sink is 0.718 ns at the slow corner, against
  the own limit of 0.8 ns (0.748 ns in signoff_8).
- The return FIFO's entries cross from `ret_clk` to `pat_clk` under a
  `[[crossing]]` row of scheme `other`, which sign-off takes on its reason
  and does not verify: the read keeps a fixed distance from the write on a
  clock of the same frequency, and `RET_SLIP` flags a drift. The bench
  covers the alignment and the slip flag.
- The flow's placement estimate of wire capacitance is not calibrated to
  sign-off's extraction: it holds on average but gives one long net in ten
  1.65 to 1.85 times less (`runs/eco_electrical.rst`). The repair stage
  judges slew and capacitance on the extraction instead, at the cost of
  three incremental routes.

The chip is one flat level, so the flat-timing script that a hierarchy of
hardened blocks needs does not apply: sign-off times the whole chip flat.

## Use

The sign-off command `signoff` (installed on the machine, read `signoff help`)
is the project's sign-off, and only its SIGNOFF PASS counts as signed off.
The flow also needs OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module, and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The landing checks (the test command of `.ci/run`): sign-off lock, design and bench, then coverage, mutants and the planted faults beside the flow through placement, the early sign-off run on the placed database, the floorplan and scan targets, the TopMetal2 measure of the floorplan grid, the four-state reset simulation and the own checks on their faulty inputs |
| `make synth floorplan place cts route final` | The flow stages, results under `build/flow` |
| `make eco` | The routed-chip repair stage on the renamed routed database, then the final report and GDS again |
| `make clock-eco` | The clock pin moves of `flow/clock_moves.txt` on the repaired chip, each moved net routed again, then the final report and GDS again |
| `make setup-eco` | The setup stage of `flow/eco_repair.tcl` on the chip after the clock ECO: cells that take over 0.4 ns on paths under 0.1 ns of setup, on sign-off's extraction, strengthened, their nets routed again, every mode and corner measured again; then the final report and GDS again |
| `make strap-eco` | TopMetal2 gaps under the kit's 2.0 um space between a pad strap and a grid stripe of the same supply net filled on the chip after the setup stage (`flow/strap_gaps.tcl`), then the final report and GDS again |
| `make names seal` | Net names apart from their drivers' instances, then the seal ring and fill of the final GDS |
| `make signoff` | The release run: every stage from a clean checkout to the sealed GDS, then `make signoff-checks` |
| `make signoff-checks` | `signoff run signoff/blida_tpe.toml --record` and the project's own scripts on the built chip, `make tm2-gds` among them, with `make antenna-gds` and `make pad-ring-drc` beside the sign-off run |
| `make antenna-gds` | The kit's antenna deck on the sealed GDS, in a run-time copy in which a diode counts only from the layer that joins it, with the SRAMs' own metal and gates (`scripts/antenna_gds.sh`) |
| `make tm2-floorplan` | The kit's wide-line TopMetal2 space (TM2.bR) measured on the supply grid of the floorplan database (`scripts/tm2_floorplan.sh`) |
| `make tm2-gds` | The kit's wide-line TopMetal2 space (TM2.bR) measured on the whole sealed GDS, the pads' and memories' own TopMetal2 included (`scripts/tm2_wide_space.py`) |
| `make pad-ring-drc` | The kit's main deck and extra rules on the pad ring cut out of the sealed GDS, pads' own cuts included, against a reference cut of the kit's cells alone (`scripts/pad_ring_drc.sh`) |
| `make views` | Hand-off views of the final database in `build/views`: sealed GDS, LEF abstract, Liberty model and SPEF per corner (each model written in a session of its own), netlists with and without supply pins, and the SDC of each mode, then their port budgets read back against flat timing |
| `make views-check` | The port budgets of the views, flat netlist with SPEF against the abstract with its models, at each corner |
| `make timing-summary RUN=name` | `doc/timing_summary.rst` from the sign-off run and the reports of `make signoff-checks` |
| `make ir-maps RUN=name` | Static IR maps of VDD and VSS at the workload power and at 1.25 times |

`build/` may be a link to a cache folder; the flow rebuilds everything in it
from committed files.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tb/` | Reference model and self-checking chip testbench |
| `flow/` | Flow settings, constraints by mode (`flow/sdc/`), the Tcl hooks of each stage and the view writer |
| `eco/` | The ECOs of releases 1.1 and 1.2, outside the build, run at commit 0b90987: patches to RTL, bench and model, the cone finder, the patch and repair stages, the spare cells, the metal-only patch with its routing session, pin listing, fill and mask comparison, and the digest of release 1.1 |
| `scripts/` | The project's own checks: floorplan and scan targets, utilization, pad order, pad load, clock tree, capture timing, scan shift simulation, reset simulation, IR scaling, GDS keep-out; the timing summary, IR maps, the views' read-back and the placement estimate against extraction |
| `signoff/` | Sign-off configuration (`blida_tpe.toml`), locked limits and the open-items list |
| `doc/` | Specification, interface, floorplan, clocking, integration notes, design review and timing summaries |
| `runs/` | Table of runs, run records, layout, congestion and IR pictures |
| `tests/cases/` | Faulty inputs on which each own check is seen to fail, and the planted faults of the sign-off configuration |
