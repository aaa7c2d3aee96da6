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

![Sealed chip, run signoff_1](runs/signoff_1.png)

The design is **not signed off**. The table and the open items below say
what was measured, on which run, and what was not run.

## Targets and results

The figures come from run signoff_1, one `make signoff` from a clean
checkout of commit a189d30 with an empty `build/`, on 8 flow threads and 12
sign-off cores (`runs/signoff_1.rst`). The RTL is frozen at commit 5208d00
(the specification, section 14). Sign-off figures are those of the
`signoff` command; rows marked own come from the project's scripts.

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
| Setup, func, slow corner, 0.3 ns uncertainty, 5% OCV | at least 0 | -0.220 ns (3 host-domain endpoints) | missed |
| Setup, func, typical and fast | at least 0 | +2.18 and +2.87 ns | met |
| Hold, func, slow and fast, 50 ps uncertainty | at least 0 | +0.048 and -0.052 ns (host outputs) | fast missed |
| Setup and hold, shift at 25 MHz | at least 0 | +14.19 ns setup, -1.66 ns hold (constraints of 7b10b82) | hold missed |
| Capture-mode hold (own) | at least 0 | -0.025 ns fast | missed |
| pat_clk insertion delay from the pad (own) | at most 3.5 ns | 2.885 ns slow | met |
| pat_clk skew over every sink (own) | at most 0.8 ns | 0.688 ns slow, 0.353 ns fast | met |
| Port-register spread | sign-off's bar | ret_clk 0.88 ns func, 3.16 ns shift | missed |
| Slew and capacitance | Liberty and SDC limits | 48 slew misses; pads over their 10 pF table range | missed |
| Static IR drop at the power-virus power | at most 1.6% | 0.60% (VSS), 7.2 mV | met |
| Static IR drop at 1.25 times (own) | at most 2% | 0.75% | met |
| Power, workload at typical | reported | 500.6 mW, 346.2 mW in the pads | |
| Signal routing on Metal1 to Metal5 | nothing above Metal5 | sign-off counts the bond-pad ports; own check: none | tool row |
| Router violations, antennas | none | none | met |
| Keep-out empty through Metal5 on the final GDS (own) | no shape | none | met |
| Scan shift through every chain (own) | pass | 8 chains, 9,532 flip-flops | met |
| DRC of the sealed GDS, kit's rules and density | no marker | none | met |
| LVS of the sealed GDS | every pin on its net | pass | met |

## Open items

Every miss stands in `signoff/pending` with its figure.

- One host-domain path, from the response crossing's `resp_valid` to the
  transmitter's read data, misses setup by 0.220 ns after the routed-chip
  repair.
- `host_tx_valid` and five other host outputs miss hold against the
  forwarded `host_tx_clk` by up to 52 ps at the fast corner, and one bank
  write data pin by 6 ps.
- In shift, the DQ inputs miss hold into the return capture by 1.66 ns. The
  kit's scan flip-flop checks hold on D while it takes its scan input, the
  sdc check refuses a minimum input delay above 0, and delay cells on those
  pins would cost more functional setup than the return path has. Run
  signoff_1 itself used a 10 ns minimum, which its sdc check failed, and the
  constraint was returned to 0 ns afterwards (`runs/signoff_1.rst`).
- The return clock's port registers spread by 0.88 ns in the functional mode
  and by 3.16 ns in shift, where the return branch hangs from the pat_clk
  tree through its test mux.
- 48 pins miss their slew limit: drain FIFO write data driven from 1.3 mm
  away, and the banks' tied BIST inputs. The repair does not buffer constant
  nets. The pads carry the required 10 pF board load plus their own
  capacitance, above their tables' 10 pF range.
- Capture-mode hold misses by 25 ps at the fast corner.
- Sign-off's routing check counts the chip's signal ports, which are bond-pad
  pins on TopMetal2, as routing above Metal5. That item is listed as a fault
  of the command (tried again with version 1.6d), and
  `scripts/signal_layers.tcl` stands in.
- Two mutants survive the bench because no chip pin can see them: the site 0
  clock gate's test enable stuck at 0 (it matters only in scan shift, which
  the RTL bench does not run) and bit 12 of a site's record count (a site
  can write at most 3,970 records between log clears). A third, a lost reset
  of the host receiver's request push, survives a reset swept across the
  packet cycles for a reason not found.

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
| `make ci` | The landing checks (the test command of `.ci/run`): sign-off lock, design, bench, coverage and mutants, the flow through placement, the early sign-off run on the placed database, the floorplan and scan targets, the four-state reset simulation and the own checks on their faulty inputs |
| `make synth floorplan place cts route final` | The flow stages, results under `build/flow` |
| `make eco` | The routed-chip repair stage on the renamed routed database, then the final report and GDS again |
| `make names seal` | Net names apart from their drivers' instances, then the seal ring and fill of the final GDS |
| `make signoff` | Every stage from a clean checkout to the sealed GDS, then `signoff run signoff/blida_tpe.toml --record` and the project's own scripts |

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
