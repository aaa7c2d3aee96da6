# Blida-TPE

Blida-TPE is a four-site NAND flash tester pattern and fail-capture chip in
IHP SG13G2. Each site runs a microcoded pattern from its own 512 x 64 SRAM at
one vector per 100 MHz pattern clock cycle, drives CLE, ALE and DQ[7:0] of its
device, compares what the device returns over a calibrated round trip, and
writes compressed 64-bit fail records through a one-cycle 4 x 4 crossbar into
an interleaved capture log of four 1024 x 64 banks. Failing page addresses
drain to the host over a byte-wide link through two 1024 x 32 two-port FIFOs.
The chip is one flat level, `blida_tpe`, with its 86-pad ring, 46,170
synthesized cells and ten SRAM macros on a 3,158 um square die. The RTL is
frozen at commit 5208d00, with a 2,432.64 um core and a 3,158.40 um die.

![Sealed chip, run signoff_3](runs/signoff_3.png)

No release is **signed off**: the sign-off verdicts of releases 1.0 and 1.1
are SIGNOFF OPEN, not SIGNOFF PASS. Every check of the sign-off command
passes on both except two items that are faults of the command, each listed
in `signoff/pending` with an own check standing in: the capacitance check
charges each DQ pad with its own pin capacitance on top of the 10 pF board
load, and the routing check counts the bond-pad ports as routing above
Metal5. Every timing, clock, electrical limit of the core, DRC, LVS and IR
check passes. Every own check of the release run passes on release 1.0, and
on release 1.1 all but the comparison with release 1.0, on which release
1.1 loses slack on three path groups (section Release 1.1). Release 1.2, a
metal-only change of the released 1.1 chip, is not released yet (section
Release 1.2).

## Release 1.0

Release 1.0 is commit ddb71f8. One `make signoff NUM_CORES=8
SIGNOFF_CORES=12` from a clean checkout of that commit, with `build/`
linked to an empty folder (run signoff_3, `runs/signoff_3.rst`), rebuilt
the chip from the frozen RTL to the sealed GDS in 3 hours 27 minutes and
gave:

    SIGNOFF OPEN blida_tpe (not signed off): 27 passed; open: routing,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

    make signoff: every check passed

The open rows of the release, as `signoff/pending` holds them:

| Row | Reason |
|---|---|
| `blida_tpe:electrical:capacitance/*` | tool: the 32 DQ pads are charged with their own 0.37 to 0.39 pF pin capacitance on top of the 10 pF board load (10.39 pF at slow against the 10 pF range of their tables); `scripts/pad_load.py` holds the board load to each pad's tables and passes |
| `blida_tpe:routing:top_layer` | tool: the 66 signal ports are bond-pad pins on TopMetal2 and are counted as routing; `scripts/signal_layers.tcl` finds no signal or clock wiring above Metal5 |

`make views` and `make views-check` ran on the release run's database
(doc/integration.rst, section 8), as did `make timing-summary
RUN=signoff_3` (doc/timing_summary.rst) and `make ir-maps`
(`runs/ir_final_signoff_3.rst`). The commits after ddb71f8 add the
`views-check` target (c1ccaa5) and documents, and change nothing that
`make signoff` builds or runs; the released design stays buildable from
ddb71f8.

## Release 1.1

Release 1.1 is commit fd94479. It adds the halt's cause to the `STATUS`
read: bit 6 `HALT_LOG` (W above `T2`) and bit 7 `HALT_DRAIN` (a drain FIFO
above `DRAIN_T`), registered with the halt so that bit 0 equals bit 6 OR
bit 7 in every cycle (the specification, section 5). It is made as a
functional ECO on the routed release 1.0 database, with 517 spare cells in
47 groups for later metal-only fixes. Release 1.0's RTL, bench, model, flow
and configuration stay as released, so that `make` still builds it; the 1.1
change to RTL, bench and model is a patch in `eco/` that `make eco-sources`
applies to a copy, and release 1.1 has its own sign-off configuration,
`signoff/blida_tpe_eco.toml`, with the same locked limits, a `[frozen]`
table on the 1.0 database and its own goals.

One `make signoff NUM_CORES=8 SIGNOFF_CORES=12` from a clean checkout of
fd94479, with `build/` linked to an empty folder (run signoff_5,
`runs/signoff_5.rst`), rebuilt release 1.0, patched release 1.1 into it and
signed both off, one sign-off run after the other, in 5 hours 47 minutes:

    SIGNOFF OPEN blida_tpe (not signed off): 26 passed; open: routing,
    electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN blida_tpe_eco (not signed off): 29 passed; open: routing,
    electrical; not applicable: rebuilt, levels, record
    make eco-signoff: failed: release_compare
    make signoff: failed: eco_signoff

Both are open only on the two tool rows. On release 1.1, `lock`, `frozen`,
`equiv`, `rtl`, `faults` and `goals` pass (529 cells added, 517 of them
spares, 7 removed, none moved or resized, 377 nets rerouted, setup
+0.085605 ns, hold +0.082892 ns). Every own check of both releases passed
but one: `scripts/release_compare.py`, which holds release 1.1 to release
1.0's figures, failed 19 figures, the setup of three path groups at every
corner. Release 1.0's `lock` was not applicable in this run, because the
command found no locked limits beside the clone; it passed when run alone
on the same checkout afterwards (`runs/signoff_5.rst`, section 1). Release
1.0's figures in this run equal those of signoff_3.

What release 1.1 does not meet is that it loses slack against release 1.0
on three path groups, which its specification forbids. The best figures of
the attempts (slow corner; eco_3 to eco_7 in `runs/eco_3.rst`) and their
causes:

| Path group | 1.0 | Released (eco_3 stage, signoff_5) | Best of any attempt | Cause |
|---|---|---|---|---|
| One-cycle grant path | +0.2414 ns | +0.2326 ns (-8.8 ps) | -8.8 ps (eco_3, eco_7) | a neighbour of a site 3 merge queue net, rerouted by the router for pin access of new cells, adds 1.5 fF of coupling; holding every other net in place (eco_6) made the router reroute 432 nets over new pins and lost more |
| W into the halt register | +6.9503 ns | +6.8555 ns (-95 ps) | -13.2 ps (eco_4, which failed two goals); -36 ps (eco_7, goals met) | the tap's inverter input (2.7 fF) and branch on the comparison net `_252_`, which costs about 7.9 ps per fF; the input alone is about 21 ps, so no tap through a gate input holds the path without a stronger driver, which would resize a start cell |
| Halt register to the engines | +7.3966 ns (engine 1) | +7.3918 ns (-4.8 ps) | -2.8 ps (eco_4) | coupling of new wires beside the spine clock net of the halt register's branch (+3.7 fF), which makes its clock arrive 4.5 ps later |

The head's ECO stage is eco_7's (twice the spacing on the two tapped nets
only), which in a development run at 4 threads took W into the halt
register to -36 ps and met the rerouting goal; it has had no full sign-off
run, so release 1.1 stays at fd94479's eco_3 stage.

To build release 1.0, check out ddb71f8 (or any later commit) and run the
flow targets up to `make eco names seal`. To build release 1.1, check out
fd94479, build release 1.0 in the same checkout and its sign-off run (which
extracts the 1.0 database), then `make eco-synth eco-patch`; `make signoff`
does both and signs both off. The hand-off views of release 1.1 (`make
views-eco`), its timing summary (`doc/timing_summary_1_1.rst`, `make
timing-summary-eco RUN=signoff_5 COMMIT=fd94479`) and its IR maps
(`runs/ir_final_signoff_5_1_1.rst`, `make ir-maps-eco RUN=signoff_5`) come
from the build of signoff_5; the model reads no budget optimistic at any
corner and times the 32 DQ pins both ways. The commits after fd94479 add the
two targets, the eco_7 stage and documents.

## Release 1.2

Release 1.2 keeps the halt's history in `STATUS`: bit 16 `HALTED_LOG` and
bit 17 `HALTED_DRAIN` stay set once their cause (bit 6 or 7) has been 1,
until a `CMD_CLEAR` with bit 5, and bits 23:20 read `REVISION` = 2 (the
specification, section 5). It is made the way a taped-out chip is changed:
in the metal layers alone, on the released 1.1 database, from 12 of its
spare cells, with every cell of 1.1 where it stands and the grid untouched
(`eco/metal_patch.tcl`, `runs/eco12.rst`). The 1.0 and 1.1 sources, patches
and configurations stay as released; the 1.2 patches stand in
`eco/release_1_2`, outside the `eco/*.patch` glob of release 1.1, and
`signoff/blida_tpe_eco12.toml` freezes ports, pins, outline, the base layers
(every cell, fill too), the clock tree and Metal5 and above with their vias.

Release 1.2 is not released yet. Its stage passes the endpoint comparison
against release 1.1 at every mode and corner in development run eco12_4
(`scripts/endpoint_compare.py`: every endpoint under 1 ns loses at most
0.5 ps, every other one keeps 1 ns), with worst setup +0.0861 ns and hold
+0.0829 ns against 1.1's +0.0856 and +0.0829 ns, no cell added, removed,
moved or resized, 33 nets rerouted as planned and seven masks changed
(Metal1 to Metal4, Via1 to Via3). A full sign-off has run only on the
previous stage (eco12_3), which failed `routing` and `drc` on four spacing
violations that eco12_4 removes and `equiv` once on a loaded machine (it
passed alone on the same database). The timed rehearsal of the release
run, reh1 (`make signoff NUM_CORES=8 SIGNOFF_CORES=12` from a clean clone,
`runs/eco12.rst`, section 5), rebuilt release 1.0 with its figures and
release 1.1 with the digest of signoff_5, patched release 1.2 to the same
database as eco12_4 and signed it off:

    SIGNOFF OPEN blida_tpe_eco12 (not signed off): 29 passed; open: routing,
    electrical; not applicable: rebuilt, levels, record

open only on the two tool rows, with `lock`, `frozen`, `equiv`, `rtl`,
`drc`, `lvs`, `faults` (10 of 10) and `goals` passing, 500.07 mW and a
drop of 0.471% (VDD) and 0.607% (VSS). Every own check passed, the endpoint
comparison too, and the run took 4 hours 59 minutes. It is a rehearsal, not
the release run: its clone was brought forward during the 1.0 flow to the
commit whose 1.2 stage it ran.

CI now runs lock, design, bench, coverage, mutants and the planted faults of
release 1.2 beside those of 1.0 and 1.1. A dry run from a fresh clone of
7422dac with an empty HOME passed (21 passed, 0 failed) in 26 minutes 20
seconds, on a machine that was running the rehearsal's flow at 8 threads at
the same time; the earlier dry runs without 1.2 took 17 to 27 minutes.

`make signoff` is now the release run of release 1.2: it rebuilds release
1.0 and signs it off only as far as the 1.1 patch reads (extraction and
worst slacks), patches release 1.1 and checks its final DEF against the
digest of signoff_5 (`eco/release_1_1.digest`), extracts it, then patches
release 1.2 and signs it off with every own check and the endpoint
comparison. `make signoff-1-1` keeps the full sign-off of releases 1.0 and
1.1 as release run signoff_5 made it. To build release 1.2, run `make
signoff`, or the flow and 1.1 targets and then `make eco12-synth eco12-patch`.

## Targets and results

Release 1.0's figures come from run signoff_3 at commit ddb71f8 (signoff_5
rebuilt it with the same figures), release 1.1's from run signoff_5 at
commit fd94479: sign-off's own figures, and the project's scripts in the
same `make signoff` where marked own. The RTL of release 1.0 is frozen at
commit 5208d00 (the specification, section 14).

| Target | Bar | Release 1.0 (signoff_3) | Release 1.1 (signoff_5) | Status |
|---|---|---|---|---|
| Bench on the RTL | every run passes | 16 of 16 items (11 runs) | 17 of 17 items (12 runs, halt_cause added) | met |
| Vectors per site per cycle, power-virus run | at least 1.0 | 1.0 | 1.0 | met |
| Bank writes per cycle, power-virus run | at least 4.0 | 4.0 | 4.0 | met |
| Coverage, lines and branches | 90% each | 99.9% and 99.7% | 99.9% and 99.7% | met |
| Mutants caught, all and control | 85% and 70% | 96.7% and 95.0% | 96.7% and 95.0%; 5 of 5 planted faults of the new logic | met |
| Gate-level bench, equivalence, structure, crossings | pass | pass | pass | met |
| Cells | about 32,000 planned, 64,000 ceiling | 46,170 synthesized, 43,182 logic | 46,182 synthesized, 43,174 logic | over the plan, within the ceiling |
| Die area | at most 9,975,491 um2 | 9,975,491 um2 (3,158.40 um square) | same | met |
| Utilization (own, core less keep-out) | 53% at the start | 53.06% at the start | 56.65% final without spares, 56.78% with | met |
| Setup, func, slow, typical and fast, 0.3 ns uncertainty, 5% OCV | at least 0 | +0.083, +1.954 and +2.691 ns | +0.086, +1.954 and +2.691 ns | met |
| Hold, func, slow, typical and fast, 50 ps uncertainty | at least 0 | +0.214, +0.142 and +0.083 ns | +0.218, +0.144 and +0.083 ns | met |
| Setup and hold, shift at 25 MHz, tester inputs at 9 to 11 ns | at least 0 | +15.882 ns setup, +0.083 ns hold | +15.884 ns setup, +0.083 ns hold | met |
| Capture-mode hold (own) | at least 0 | +0.214 ns slow, +0.083 ns fast | +0.218 ns slow, +0.083 ns fast | met |
| pat_clk insertion delay from the pad (own) | at most 3.5 ns | 2.964 ns slow | 2.964 ns slow | met |
| pat_clk skew over every sink (own) | at most 0.8 ns | 0.636 ns slow, 0.301 ns fast | 0.636 ns slow, 0.301 ns fast | met |
| Port-register spread against the mean | 0.5 ns func, 1.2 ns shift | ret_clk 0.284, pat_clk 0.280, host_clk 0.021 ns func; 0.322 ns shift | ret_clk 0.284, pat_clk 0.280, host_clk 0.021 ns func; 0.322 ns shift | met |
| Clock-pin slew, typical | at most 150 ps | 74.0 ps | 74.0 ps | met |
| Slew | Liberty and SDC limits | no pin over at any corner | no pin over at any corner | met |
| Capacitance, core nets | Liberty limits | no net over at any corner | no net over at any corner | met |
| Capacitance, pads | pads to their tables | the 32 DQ pads charged with their own pin capacitance | same | tool row |
| Board load within the pads' delay tables (own) | 10 pF | within 10 pF (DQ) and 30 pF (outputs) | same | met |
| Static IR drop at the power-virus power | at most 1.6% | 0.607% (VSS), 7.29 mV | 0.607% (VSS), 7.28 mV | met |
| Static IR drop at 1.25 times (own) | at most 2% | 0.759% (VSS) | 0.758% (VSS) | met |
| Power, workload at typical | reported | 500.04 mW, 346.2 mW in the pads | 500.06 mW, 346.2 mW in the pads; leakage 21.66 uW, spares in |  |
| Signal routing on Metal1 to Metal5 | nothing above Metal5 | sign-off counts the bond-pad ports; own check: none | same | tool row |
| Router violations, antennas | none | none | none | met |
| Keep-out empty through Metal5 on the final GDS (own) | no shape | none | none | met |
| Scan shift through every chain (own) | pass | 8 chains, 9,532 flip-flops | 8 chains, 9,534 flip-flops, 47 spare flip-flops left out | met |
| Pad order against the floorplan (own) | every pad | 86 pads | 86 pads | met |
| DRC of the sealed GDS, kit's rules and density | no marker | none | none | met |
| LVS of the sealed GDS | every pin on its net | pass | pass | met |
| ECO: cells added, removed, moved, resized; nets rerouted | at most 569, 7, 0, 0; 450 |  | 529 (517 spares), 7, 0, 0; 377 | met |
| Release 1.1 against release 1.0 (own), every figure at every corner | no slack lost (0.5 ps) |  | 19 figures worse: grant path -8.8 ps, W into the halt register -95 ps, halt register to the engines up to -5.0 ps (slow) | not met |

## Open items

Every open item of the sign-off command stands in `signoff/pending`.

- The capacitance check charges each DQ pad with its own 0.37 to 0.39 pF pin
  capacitance on top of the required 10 pF board load, and holds the sum to
  the pad's 10 pF table range. The pad's own capacitance belongs to the
  characterized cell, so the item is taken as a fault of the command, and
  `scripts/pad_load.py` holds the board load to the table range instead (it
  passes). The output-only pads, whose tables run to 30 pF, pass the check.
- Sign-off's routing check counts the chip's signal ports, which are bond-pad
  pins on TopMetal2, as routing above Metal5. That item is listed as a fault
  of the command (tried again with version 1.6d), and
  `scripts/signal_layers.tcl` stands in.
- Two mutants survive the bench because no chip pin can see them. The site 0
  clock gate's test enable stuck at 0 matters only while `scan_en` is 1, in
  scan shift, where the specification defines no output but the scan chain
  ends, which exist only in the netlist. Bit 12 of a site's record count
  stays 0, because a site writes at most 3,970 records between log clears
  (at most the largest legal T2 of 3,928 before the halt, and R + 10 = 42
  after it), so its count never reaches 4,096.
- The release 1.0 view models have no arc on the 32 bidirectional DQ pins,
  and read the host input budgets up to 0.44 ns optimistic against flat
  timing (doc/integration.rst, section 8.3). The release 1.1 writer
  (`eco/views.tcl`) fills these from the chip's own timing.
- Release 1.1 loses slack against release 1.0 on the grant path (-8.8 ps),
  the path from W into the halt register (-95 ps) and the halt register to
  the engines (up to -5.0 ps) in the release run signoff_5, at every corner,
  so `scripts/release_compare.py` fails 19 figures and `make signoff`
  reports `failed: eco_signoff`. Five attempts (eco_3 to eco_7) and their
  best figures are in the section Release 1.1; the head's eco_7 stage has
  had no full sign-off run.
- Release 1.0's `lock` did not run inside the release run signoff_5 (no
  locked limits were beside its clone); it passed on the same checkout
  afterwards, and in signoff_3 and signoff_4.
- The random mutant draw of sign-off lands on none of the release 1.1 logic,
  so five planted faults of it stand as `[[fault]]` entries; the bench
  catches all five. A fault that resets `HALT_LOG` to 1 shows at no pin,
  since `STATUS` is not read until 8 host cycles after a pattern-domain
  reset.
- The release 1.0 bench starts traffic after four of its resets without
  calibrating the round trip again, so its `resets` run fails at 9 of seeds
  1 to 20 (it passes at the signed-off seed 1); the release 1.1 bench
  calibrates again and passes at the seven seeds tried (1, 3, 6, 8, 10,
  16 and 18).
- The flow's placement estimate of wire capacitance is not calibrated to
  sign-off's extraction: it holds on average but gives one long net in ten
  1.65 to 1.85 times less (runs/eco_electrical.rst). The repair stage judges
  slew and capacitance on the extraction instead, at the cost of three
  incremental routes.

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
| `make ci` | The landing checks (the test command of `.ci/run`): sign-off lock, design, bench, coverage and mutants of the three releases (and the planted faults of releases 1.1 and 1.2), the flow through placement, the early sign-off run on the placed database, the floorplan and scan targets, the four-state reset simulation and the own checks on their faulty inputs |
| `make synth floorplan place cts route final` | The flow stages, results under `build/flow` |
| `make eco` | The routed-chip repair stage on the renamed routed database, then the final report and GDS again |
| `make names seal` | Net names apart from their drivers' instances, then the seal ring and fill of the final GDS |
| `make signoff` | The release run of release 1.2: release 1.0 from a clean checkout with only the extraction and slack of its sign-off, release 1.1 by its ECO, checked against its digest and extracted, then release 1.2 (`eco12-synth eco12-patch eco12-signoff`) |
| `make signoff-1-1` | Every stage of release 1.0 from a clean checkout to the sealed GDS, `signoff run signoff/blida_tpe.toml --record` and the project's own scripts, then the same for release 1.1 (`eco-synth eco-patch eco-signoff`), one sign-off run after the other |
| `make views` | Hand-off views of the final database in `build/views`: sealed GDS, LEF abstract, Liberty model and SPEF per corner, netlists with and without supply pins, and the SDC of each mode |
| `make views-check` | The port budgets of the views, flat netlist with SPEF against the abstract with its models, at each corner |
| `make eco-sources` | The release 1.1 sources: a copy of `rtl/`, `tb/` and `model/` with the patches of `eco/`, and its design file, in `build/eco` |
| `make eco-synth eco-patch` | Release 1.1: synthesis of the patched RTL, then the ECO on the routed release 1.0 database (changed cones, spare cells, incremental route), the repair on sign-off's extraction, the final report and GDS of the `eco` variant, and seal ring and fill |
| `make eco-signoff` | `signoff run signoff/blida_tpe_eco.toml --record` and the project's own scripts on the release 1.1 chip, then release 1.1 held to release 1.0's figures |
| `make views-eco` | Hand-off views of release 1.1 in `build/views_eco`, with the model writer's gaps filled from the chip's own timing, and their read-back against flat timing |
| `make timing-summary RUN=name` | `doc/timing_summary.rst` from a sign-off run of this checkout |
| `make ir-maps` | Static IR maps of VDD and VSS at the workload power and at 1.25 times |
| `make timing-summary-eco RUN=name COMMIT=commit` | `doc/timing_summary_1_1.rst` from the release 1.1 sign-off run and the reports of `make eco-signoff` |
| `make ir-maps-eco RUN=name` | Static IR maps of release 1.1 on its final grid at 1 and 1.25 times the workload power |
| `make eco12-sources` | The release 1.2 sources: a copy of `rtl/`, `tb/` and `model/` with the patches of `eco/` and then of `eco/release_1_2`, in `build/eco12` |
| `make eco12-synth eco12-patch` | Release 1.2: synthesis of its RTL (the equivalence reference), then the metal-only patch on the released 1.1 database, the final report and GDS of the `eco12` variant, seal ring and fill with 1.1's fill kept on the untouched layers |
| `make eco12-signoff` | `signoff run signoff/blida_tpe_eco12.toml --record` and the own scripts on the release 1.2 chip, then the endpoint comparison against release 1.1 (`make eco12-compare`) |
| `make views-eco12`, `make timing-summary-eco12 RUN=name`, `make ir-maps-eco12 RUN=name` | Hand-off views, timing summary and IR maps of release 1.2 |

`build/` may be a link to a cache folder; the flow rebuilds everything in it
from committed files.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tb/` | Reference model and self-checking chip testbench |
| `flow/` | Flow settings, constraints by mode (`flow/sdc/`) and the Tcl hooks of each stage |
| `eco/` | Release 1.1: the patches to RTL, bench and model, the cone finder, the patch and repair stages, the spare cells and the view writer. Release 1.2: its patches (`eco/release_1_2`), the metal-only patch and its routing session, the pin listing, the fill and mask comparison, and the digest of release 1.1 |
| `scripts/` | The project's own checks: floorplan and scan targets, utilization, pad order, pad load, clock tree, capture timing, scan shift simulation, reset simulation, IR scaling, GDS keep-out; the timing summary, IR maps, the views' read-back and the placement estimate against extraction |
| `signoff/` | Sign-off configurations of release 1.0 (`blida_tpe.toml`), release 1.1 (`blida_tpe_eco.toml`) and release 1.2 (`blida_tpe_eco12.toml`), locked limits and the open-items list |
| `doc/` | Specification, interface, floorplan, clocking, integration notes and design review |
| `runs/` | Table of runs, run records, layout, congestion and IR pictures |
| `tests/cases/` | Faulty inputs on which each own check is seen to fail |
