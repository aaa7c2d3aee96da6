# Blida-TPE

Blida-TPE is a four-site NAND flash tester pattern and fail-capture chip in
IHP SG13G2. Each site runs a microcoded pattern from its own 512 x 64 SRAM at
one vector per 100 MHz pattern clock cycle, drives CLE, ALE and DQ[7:0] of its
device, compares what the device returns over a calibrated round trip, and
writes compressed 64-bit fail records through a one-cycle 4 x 4 crossbar into
an interleaved capture log of four 1024 x 64 banks. Failing page addresses
drain to the host over a byte-wide link through two 1024 x 32 two-port FIFOs.
The chip is one flat level, `blida_tpe`, with its 86-pad ring, 46,170
synthesized cells and ten SRAM macros on a 3,158 um square die.

![Routed chip, run route_5](runs/route_first.png)

The design is **not signed off**. The table and the open items below say
what was measured, on which run, and what was not run.

## Targets and results

The figures come from the routed run route_5 (`runs/signoff_route5.rst`),
with the RTL at commit 5208d00, which later commits leave unchanged, and the
flow at commit efeef36 plus the renaming stage of commit 20083e3. Sign-off
figures are those of the `signoff` command; rows marked own come from the
project's scripts.

| Target | Bar | Measured | Status |
|---|---|---|---|
| Bench, 11 runs on the RTL | every run passes | 16 of 16 items | met |
| Vectors per site per cycle, power-virus run | at least 1.0 | 1.0 | met |
| Bank writes per cycle, power-virus run | at least 4.0 | 4.0 | met |
| Coverage, lines and branches | 90% each | 99.9% and 99.4% | met |
| Mutants caught, all and control | 85% and 70% | 90% and 90% | met |
| Gate-level bench, equivalence, structure, crossings | pass | pass | met |
| Cells | about 32,000 planned, 64,000 ceiling | 46,170 synthesized, 43,182 logic | over the plan, within the ceiling |
| Starting utilization (own, core less keep-out) | 53% | 53.06% | met |
| Setup, func, slow corner, 0.3 ns uncertainty, 5% OCV | at least 0 | -6.90 ns | missed |
| Setup, func, typical and fast | at least 0 | +0.42 and +2.84 ns | met |
| Hold, func, slow and fast, 50 ps uncertainty | at least 0 | -0.10 and -0.072 ns | missed |
| Setup and hold, shift at 25 MHz | at least 0 | +14.57 ns setup, -1.69 ns hold | hold missed |
| Capture-mode hold (own) | at least 0 | -0.129 ns | missed |
| pat_clk insertion delay from the pad (own) | at most 3.5 ns | 3.24 ns slow | met |
| pat_clk skew over every sink (own) | at most 0.8 ns | 1.054 ns slow, 0.56 ns fast | missed |
| Static IR drop at the power-virus power | at most 1.6% | 0.62% (VSS), 7.5 mV | met |
| Static IR drop at 1.25 times (own) | at most 2% | 0.78% | met |
| Signal routing on Metal1 to Metal5 | nothing above Metal5 | sign-off counts the bond-pad ports; own check: none | tool row |
| Router violations, opens, shorts, antennas | none | none | met |
| Keep-out empty through Metal5 on the final GDS (own) | no shape | none | met |
| Scan shift through every chain (own) | pass | 8 chains, 9,532 flip-flops | met |
| LVS of the sealed GDS | every pin on its net | pass | met |
| Density of the sealed GDS (kit deck in sign-off) | kit limits | GatPoly 14.08% (at least 15%), one Metal2 window 24.5% (at least 25%) | missed |
| DRC extra rules of the sealed GDS | no marker | 26 markers: supply-pad straps without slits, fill too close to metal | missed |
| DRC main rules of the sealed GDS | no marker | not finished at the stop | open |

## Open items

Every miss stands in `signoff/pending` with its figure.

- The register read path from the sites to the bridge crosses about 2 mm in
  one cycle and misses setup by 6.90 ns after routing. It needs a register
  stage in the RTL. The same long, unbuffered wires cause most of the slew and
  capacitance misses of the electrical check.
- The test-mode hold ECO stage (`flow/eco_test_hold.tcl`,
  `runs/eco_test_hold.rst`) repairs capture and shift hold on a database, but
  it is not yet a stage of the flow, so route_5 misses shift and capture hold.
- The pat_clk branch balance was tuned on an earlier floorplan, so skew is
  1.054 ns against 0.8 ns, and port registers spread by up to 0.94 ns.
- Sign-off's routing check counts the chip's signal ports, which are bond-pad
  pins on TopMetal2, as routing above Metal5. That item is listed as a fault
  of the command, and `scripts/signal_layers.tcl` stands in.
- GatPoly density is short because filler cells fill every row and the
  front-end fill can only go outside them. The Metal2 fill target is raised
  for the next GDS, which no DRC run has read yet.
- The RTL is not frozen yet, because the timing misses above call for RTL
  changes. No `make signoff` has run from a clean checkout.

## Use

The sign-off command `signoff` (installed on the machine, read `signoff help`)
is the project's sign-off, and only its SIGNOFF PASS counts as signed off.
The flow also needs OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module, and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The landing checks (the test command of `.ci/run`): sign-off lock, design, bench and mutants, the flow through placement, the early sign-off run on the placed database, the floorplan and scan targets, the four-state reset simulation and the own checks on their faulty inputs |
| `make synth floorplan place cts route final` | The flow stages, results under `build/flow` |
| `make gds` | Seal ring, fill and the keep-out check of the final GDS |
| `make signoff` | Every stage from a clean checkout to the GDS, then `signoff run signoff/blida_tpe.toml` and the project's own scripts |

`build/` may be a link to a cache folder; the flow rebuilds everything in it
from committed files.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tb/` | Reference model and self-checking chip testbench |
| `flow/` | Flow settings, constraints by mode (`flow/sdc/`) and the Tcl hooks of each stage |
| `scripts/` | The project's own checks: floorplan and scan targets, utilization, pad order, clock tree, capture timing, scan shift simulation, reset simulation, IR scaling, GDS keep-out |
| `signoff/` | Sign-off configuration, locked limits and the open-items list |
| `doc/` | Specification, interface, floorplan, clocking, integration notes and design review |
| `runs/` | Table of runs, run records, layout, congestion and IR pictures |
| `tests/cases/` | Faulty inputs on which each own check is seen to fail |
