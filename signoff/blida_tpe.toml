# ============================================================================
# blida_tpe.toml    Sign-off configuration of the Blida-TPE chip
# ============================================================================

include = "signoff/blida_tpe.limits.toml"
design  = "design.json"

# The flat 3 mm chip with ten SRAMs outruns the tools' default time-outs
patience = 4

[vars]
results = "build/flow/results/ihp-sg13g2/blida_tpe/base"
sealed  = "build/finish/blida_tpe.gds"

# ------------------------------------------------------------------ files ---
[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final_named.odb"
gds   = "$sealed"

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
from   = ["*u_request_fifo*entry_q", "*u_response_crossing*resp_data"]
reason = "request FIFO entries, read only once the synchronized write pointer shows them written, and the held response (named after its output), taken only once the synchronized request toggle shows it"

[[crossing]]
scheme = "other"
from   = ["*u_return_fifo*entry_q"]
reason = "return FIFO entries, read on every pat_clk edge once reading has started: ret_clk has the frequency of pat_clk, the read keeps the distance from the write that it takes at its start (about four of eight entries), and a drift of up to two cycles either way keeps every read on a written entry while RET_SLIP flags it"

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
    ["TopMetal2", 2869.000, 2632.500],
    ["TopMetal2", 1111.500, 2869.000],
    ["TopMetal2", 1911.500, 2869.000],
    ["TopMetal2", 769.500, 289.000],
    ["TopMetal2", 2317.500, 289.000],
    ["TopMetal2", 289.000, 1640.500],
]
sources.VSS = [
    ["TopMetal2", 2849.000, 2695.000],
    ["TopMetal1", 1285.000, 2849.000],
    ["TopMetal1", 2065.000, 2849.000],
    ["TopMetal1", 860.000, 309.000],
    ["TopMetal1", 2425.000, 309.000],
    ["TopMetal2", 309.000, 1730.000],
]

# -------------------------------------------------------------- structure ---
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to the next"

# ----------------------------------------------------------------- faults ---
# Halt causes, halt history, REVISION and the test_mode mends
[[fault]]
patch = "tests/cases/faults/halt_log_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/halt_drain_one_fifo.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/cause_bits_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/halt_log_shows_halt.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/halt_log_at_threshold.patch"
fails = "bench"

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

[[fault]]
patch = "tests/cases/faults_test_mode/host_control_unmasked.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_test_mode/dq_enable_ungated.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_test_mode/pattern_memory_ungated.patch"
fails = "bench"
