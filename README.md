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

![Sealed chip, run signoff_6](runs/signoff_6.png)

No release is **signed off**: the sign-off verdict of release 1.2 is
SIGNOFF OPEN, not SIGNOFF PASS. Every check of the sign-off command passes
except two items that are faults of the command, each listed in
`signoff/pending` with an own check standing in: the capacitance check
charges each DQ pad with its own pin capacitance on top of the 10 pF board
load, and the routing check counts the bond-pad ports as routing above
Metal5. Every timing, clock, electrical limit of the core, DRC, LVS and IR
check passes, and every own check of the release run passes.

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

The release runs of release 1.2 (`runs/signoff_6.rst`) built it in a clean
clone from its RTL to the sealed GDS at 8 threads and signed it off at 12,
in stages from a clone brought forward between them: the flow (57 minutes)
and the repair stage (84 minutes) at 0e671b3 and 7e8a7e3, a clock ECO
stage at 9c47c2e after a first sign-off run had found the `pat_clk` port
registers spread beyond their 0.5 ns bar, and `make signoff-checks` (run
signoff_6, 89 minutes), which failed one Metal2 density window (M2Fil.h,
24.75% against 25%). The fill was changed (2290ec4, 27.9% in that window),
the same routed chip sealed again, and `make signoff-checks` ran again (run
signoff_7):

    SIGNOFF OPEN blida_tpe (not signed off): 28 passed; open: routing,
    electrical; not applicable: frozen, rebuilt, levels, record

    make signoff: every check passed

The open rows of the release, as `signoff/pending` holds them:

| Row | Reason |
|---|---|
| `blida_tpe:electrical:capacitance/*` | tool: the 32 DQ pads are charged with their own 0.37 to 0.39 pF pin capacitance on top of the 10 pF board load (10.39 pF at slow against the 10 pF range of their tables); `scripts/pad_load.py` holds the board load to each pad's tables and passes |
| `blida_tpe:routing:top_layer` | tool: the 66 signal ports are bond-pad pins on TopMetal2 and are counted as routing; `scripts/signal_layers.tcl` finds no signal or clock wiring above Metal5 |

`make views` (`doc/integration.rst`, section 8) and the IR maps
(`runs/ir_final_signoff_6.rst`) come from signoff_6's database and sign-off
run, and the timing summary (`doc/timing_summary.rst`) from signoff_7's.
signoff_7 differs from signoff_6 only in the fill of the sealed GDS, and
every figure of its sign-off run but the DRC equals signoff_6's. A dry run of CI in a fresh
clone of 9c47c2e with an empty HOME passed (12 passed, 0 failed) in 28
minutes 26 seconds, while the sign-off run's DRC and LVS loaded the same
machine; it was not timed on an idle machine.

## Earlier releases

| Release | Commit | Run | How it was built | Verdict |
|---|---|---|---|---|
| 1.0 | ddb71f8 | signoff_3 (`runs/signoff_3.rst`) | the flow from the frozen RTL | SIGNOFF OPEN on the two tool rows |
| 1.1 | fd94479 | signoff_5 (`runs/signoff_5.rst`) | ECO on the routed 1.0 chip, with 517 spare cells | SIGNOFF OPEN on the two tool rows; loses slack against 1.0 on three path groups (up to 95 ps) |
| 1.2 by metal-only patch | 0b90987 | rehearsal reh1 (`runs/eco12.rst`) | 12 spares of the 1.1 chip wired in the metal layers | SIGNOFF OPEN on the two tool rows; never released |

To build release 1.0 or 1.1, check out its commit and run `make signoff`
there.

## Targets and results

The figures of release 1.2 come from runs signoff_6 and signoff_7 (the
same routed chip, sealed again with the new fill), those of release 1.1
from run signoff_5: sign-off's own figures, and the project's scripts in the
same `make signoff` where marked own.

| Target | Bar | Release 1.1 (signoff_5) | Release 1.2 (signoff_6) | Status |
|---|---|---|---|---|
| Bench on the RTL | every run passes | 17 of 17 items (12 runs) | 17 of 17 items (12 runs, test mode in the host run) | met |
| Vectors per site per cycle, power-virus run | at least 1.0 | 1.0 | 1.0 | met |
| Bank writes per cycle, power-virus run | at least 4.0 | 4.0 | 4.0 | met |
| Coverage, lines and branches | 90% each | 99.9% and 99.7% | 100% and 100% | met |
| Mutants caught, all and control | 85% and 70% | 96.7% and 95.0% | 93.3% and 95.0% | met |
| Planted faults caught | every one | 5 of 5 | 18 of 18 | met |
| Gate-level bench, equivalence, structure, crossings | pass | pass | pass | met |
| Cells | about 32,000 planned, 64,000 ceiling | 46,182 synthesized, 43,174 logic | 46,213 synthesized, 43,211 logic | over the plan, within the ceiling |
| Die area | at most 9,975,491 um2 | 9,975,491 um2 (3,158.40 um square) | same | met |
| Utilization (own, core less keep-out) | 53% at the start | 56.65% final without spares, 56.78% with | 53.07% at the start, 56.71% final, no spares | met |
| Setup, func, slow, typical and fast, 0.3 ns uncertainty, 5% OCV | at least 0 | +0.086, +1.954 and +2.691 ns | +0.140, +1.857 and +2.602 ns | met |
| Hold, func, slow, typical and fast, 50 ps uncertainty | at least 0 | +0.218, +0.144 and +0.083 ns | +0.177, +0.135 and +0.087 ns | met |
| Setup and hold, shift at 25 MHz, tester inputs at 9 to 11 ns | at least 0 | +15.884 ns setup, +0.083 ns hold | +15.139 ns setup, +0.007 ns hold | met |
| Capture-mode hold (own) | at least 0 | +0.218 ns slow, +0.083 ns fast | +0.177 ns slow, +0.007 ns fast | met |
| pat_clk insertion delay from the pad (own) | at most 3.5 ns | 2.964 ns slow | 2.837 ns slow | met |
| pat_clk skew over every sink (own) | at most 0.8 ns | 0.636 ns slow, 0.301 ns fast | 0.688 ns slow, 0.352 ns fast | met |
| Port-register spread against the mean | 0.5 ns func, 1.2 ns shift | ret_clk 0.284, pat_clk 0.280, host_clk 0.021 ns func; 0.322 ns shift | ret_clk 0.239, pat_clk 0.243, host_clk 0.138 ns func; 0.967 ns shift | met |
| Clock-pin slew, typical | at most 150 ps | 74.0 ps | 74.2 ps | met |
| Slew | Liberty and SDC limits | no pin over at any corner | no pin over at any corner | met |
| Capacitance, core nets | Liberty limits | no net over at any corner | no net over at any corner | met |
| Capacitance, pads | pads to their tables | the 32 DQ pads charged with their own pin capacitance | same | tool row |
| Board load within the pads' delay tables (own) | 10 pF | within 10 pF (DQ) and 30 pF (outputs) | same | met |
| Static IR drop at the power-virus power | at most 1.6% | 0.607% (VSS), 7.28 mV | 0.603% (VSS), 7.23 mV | met |
| Static IR drop at 1.25 times (own) | at most 2% | 0.758% (VSS) | 0.753% (VSS) | met |
| Power, workload at typical | reported | 500.06 mW, 346.2 mW in the pads | 500.38 mW, 346.2 mW in the pads |  |
| Signal routing on Metal1 to Metal5 | nothing above Metal5 | sign-off counts the bond-pad ports; own check: none | same | tool row |
| Router violations, antennas | none | none | none | met |
| Keep-out empty through Metal5 on the final GDS (own) | no shape | none | none | met |
| Scan shift through every chain (own) | pass | 8 chains, 9,534 flip-flops, 47 spare flip-flops left out | 8 chains of 1,192, 9,536 flip-flops | met |
| DQ enables and SRAM enables at 0 through scan shift (own) | every cycle | not checked (DQ and SRAMs not gated) | 32 DQ and 36 SRAM enable pins, 3,704 cycles | met |
| Pad order against the floorplan (own) | every pad | 86 pads | 86 pads | met |
| DRC of the sealed GDS, kit's rules and density | no marker | none | none (signoff_7; signoff_6 had one M2Fil.h window at 24.75%) | met |
| LVS of the sealed GDS | every pin on its net | pass | pass | met |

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
  of the command (tried again in run signoff_6), and
  `scripts/signal_layers.tcl` stands in.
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
- The first stage of drain FIFO 0's write-pointer synchronizer keeps only
  +0.007 ns of hold in shift and capture at the fast corner. The repair
  stage's test-mode hold round stopped short of its 0.1 ns margin.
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
| `make ci` | The landing checks (the test command of `.ci/run`): sign-off lock, design and bench, then coverage, mutants and the planted faults beside the flow through placement, the early sign-off run on the placed database, the floorplan and scan targets, the four-state reset simulation and the own checks on their faulty inputs |
| `make synth floorplan place cts route final` | The flow stages, results under `build/flow` |
| `make eco` | The routed-chip repair stage on the renamed routed database, then the final report and GDS again |
| `make clock-eco` | The clock pin moves of `flow/clock_moves.txt` on the repaired chip, each moved net routed again, then the final report and GDS again |
| `make setup-eco` | The setup stage of `flow/eco_repair.tcl` on the chip after the clock ECO: cells that take over 0.4 ns on paths under 0.1 ns of setup, on sign-off's extraction, strengthened, their nets routed again, every mode and corner measured again; then the final report and GDS again |
| `make names seal` | Net names apart from their drivers' instances, then the seal ring and fill of the final GDS |
| `make signoff` | The release run: every stage from a clean checkout to the sealed GDS, then `make signoff-checks` |
| `make signoff-checks` | `signoff run signoff/blida_tpe.toml --record` and the project's own scripts on the built chip, with `make antenna-gds` and `make pad-ring-drc` beside the sign-off run |
| `make antenna-gds` | The kit's antenna deck on the sealed GDS, in a run-time copy in which a diode counts only from the layer that joins it, with the SRAMs' own metal and gates (`scripts/antenna_gds.sh`) |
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
