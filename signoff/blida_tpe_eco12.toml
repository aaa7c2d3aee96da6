# ============================================================================
# blida_tpe_eco12.toml    Sign-off configuration of release 1.2
# ============================================================================

include = "signoff/blida_tpe.limits.toml"
design  = "build/eco12/design.json"

# The flat 3 mm chip with ten SRAMs outruns the tools' default time-outs.
# Under a loaded machine the equivalence check of run eco12_3 took 2,360 s
# and failed on the two 1.1 cause bits' read data, and passed in 102 s
# alone on the same database, so the time-outs get more room than 1.1's.
patience = 6

[vars]
start   = "build/flow/results/ihp-sg13g2/blida_tpe/eco/6_final.odb"
results = "build/flow/results/ihp-sg13g2/blida_tpe/eco12"
sealed  = "build/finish/blida_tpe_eco12.gds"

# ------------------------------------------------------------------ files ---
# The 1.2 RTL's netlist is the reference of the functional change.
[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$sealed"

# ----------------------------------------------------------------- frozen ---
# Release 1.2 is a metal-only change of the released 1.1 chip: every cell,
# fill too, stays where it is, and the grid's layers are untouched. The two
# spare flip-flops that become the history registers are new sinks of the
# pattern clock tree. Their names are those that the patch's query chose
# (patch.txt of the patch stage).
[frozen]
start  = "$start"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Metal5", "Via4", "TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
except = [
    "spare_capacity_flip_flop_7",
    "spare_grid_15_flip_flop_7",
]
reason = "the two spare flip-flops that hold the halt history are wired to pattern clock leaves by the metal-only patch of release 1.2"

# ------------------------------------------------------------------ modes ---
[[mode]]
name = "func"
sdc  = ["flow/sdc/blida_tpe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/blida_tpe_shift.sdc"]

# ---------------------------------------------------------------- corners ---
# The kit's corners, with the pad views at their I/O supplies
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------- macros ---
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# ------------------------------------------------------------------- scan ---
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["host_txd*"]
stage  = "layout"
reason = "the flow swaps in scan flip-flops and stitches eight chains from host_rxd to host_txd after synthesis"

# ----------------------------------------------------------------- timing ---
# The board's 10 pF lies beyond the output pads' own capacitance limit and
# within their delay tables, which run to 30 pF.
[[timing.macro_pin]]
name   = ["u_pad_drv_clk*/pad", "u_pad_host_tx*/pad", "u_pad_site*/pad"]
reason = "an output pad drives the 10 pF board load, above the capacitance limit in its Liberty view"

# -------------------------------------------------------------- crossings ---
[[crossing]]
scheme = "synchroniser"
from   = ["*write_gray_q", "*read_gray_q", "*binary_q[3]"]
reason = "Gray-coded FIFO pointers, each bit crossed by a two-stage synchronizer; synthesis keeps a pointer's top Gray bit in its binary register"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_response_crossing*request_q", "*u_response_crossing*acknowledge_q"]
reason = "request and acknowledge toggles of the response handshake"

[[crossing]]
scheme = "qualified"
from   = ["*entry_q", "*u_response_crossing*"]
reason = "FIFO entries and held responses, read only once a synchronized pointer or toggle shows them written"

[[crossing]]
scheme = "reset"
from   = ["*u_receiver*control_q", "*u_pat_sync*stage2_q", "*u_ret_read_sync*stage2_q"]
reason = "the soft resets and a domain's own reset assert the far domain's reset synchronizers, which release two edges later"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the chip reset, released in each domain by its own synchronizer"

[[crossing]]
scheme = "other"
from   = ["*u_engine*dq_out*", "*u_engine*dq_oe*"]
to     = ["*u_capture*sample*"]
reason = "a site's own drive returns through its DQ pads into the return capture, which samples DQ on every ret_clk edge and passes it on through the return FIFO"

# ------------------------------------------------------------------ power ---
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# Feed points where each core supply pad's straps meet its pin, written by
# scripts/power_sources.tcl from the flow's floorplan database
sources.VDD = [
    ["TopMetal2", 2869.000, 2597.000],
    ["TopMetal2", 1076.000, 2869.000],
    ["TopMetal2", 1876.000, 2869.000],
    ["TopMetal2", 734.000, 289.000],
    ["TopMetal2", 2282.000, 289.000],
    ["TopMetal2", 289.000, 1605.000],
]
sources.VSS = [
    ["TopMetal2", 2849.000, 2697.000],
    ["TopMetal1", 1283.000, 2849.000],
    ["TopMetal1", 2086.000, 2849.000],
    ["TopMetal1", 831.000, 309.000],
    ["TopMetal1", 2423.000, 309.000],
    ["TopMetal2", 309.000, 1728.000],
]

# -------------------------------------------------------------- structure ---
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to the next"

# ------------------------------------------------------------------ goals ---
# Metal only: no cell added, removed, moved or resized. The patch routes
# 30 nets as a whole (the new ones, the cut read values, the tie nets of
# the used spares and the tapped nets off the clock), adds a branch to two
# clock leaves, and moves one held net whose wire lies beside a read-data
# register's input pin: 33 nets. Worst setup and hold stay at release
# 1.1's signoff_5 figures (+0.0856 and +0.0829 ns).
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 33

[[goal]]
figure = "setup_slack_ns"
min    = 0.0856

[[goal]]
figure = "hold_slack_ns"
min    = 0.0828

# ----------------------------------------------------------------- faults ---
# Faults of the release 1.2 logic, planted in the patched sources. A clear
# that meets the last cycle of a cause and a read in the first cycle of one
# are single-cycle cases, which the random mutant draw seldom reaches.
[[fault]]
patch = "tests/cases/faults_1_2/history_never_set.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_1_2/history_not_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_1_2/clear_ignores_bit5.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_1_2/clear_any_address.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_1_2/clear_skipped_when_refused.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_1_2/history_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_1_2/revision_wrong.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_1_2/history_not_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_1_2/history_from_comparison.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_1_2/history_in_drain_fill.patch"
fails = "bench"
