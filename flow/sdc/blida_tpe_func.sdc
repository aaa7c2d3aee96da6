# ============================================================================
# blida_tpe_func.sdc    Functional mode constraints, 100 MHz
# ============================================================================

set_units -time ns -capacitance pF

# ============================================================================
# Clocks
# ============================================================================
create_clock -name pat_clk  -period 10.0 [get_ports pat_clk]
create_clock -name ret_clk  -period 10.0 [get_ports ret_clk]
create_clock -name host_clk -period 10.0 [get_ports host_clk]

# Forwarded through output pads, the references of the site drive buses and
# of the outbound host bytes
create_generated_clock -name drv_clk     -source [get_ports pat_clk]  -divide_by 1 [get_ports drv_clk]
create_generated_clock -name host_tx_clk -source [get_ports host_clk] -divide_by 1 [get_ports host_tx_clk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================
# Functional mode holds test_mode low, so the test muxes pass ret_clk and
# host_clk and every domain takes its reset from its own synchronizer.
set_case_analysis 0 [get_ports test_mode]

# The scan muxes take functional data. The flow leaves scan_en free instead,
# so that the shift paths get hold repair in the functional clocks.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Derates and board
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Board load of 10 pF on every output and bidirectional pad, and 1 ns edges
# from the tester at every input pad
set_load 10.0 [all_outputs]
set_input_transition 1.0 [all_inputs]

# ============================================================================
# Site interface
# ============================================================================
# Every port is a pad, so each budget counts from its clock at the clock's
# own pad: drv_clk at its output pad, ret_clk at its input pad.
set site_outputs [get_ports {site*_cle site*_ale site*_dq[*]}]
set site_inputs  [get_ports {site*_dq[*]}]

set_output_delay -clock drv_clk -max 4.5 $site_outputs
set_output_delay -clock drv_clk -min 0.0 $site_outputs

set_input_delay -clock ret_clk -max 5.0 $site_inputs
set_input_delay -clock ret_clk -min 0.0 $site_inputs

# ============================================================================
# Host interface
# ============================================================================
set host_inputs  [get_ports {host_rxd[*] host_rx_valid}]
set host_outputs [get_ports {host_txd[*] host_tx_valid}]

set_input_delay -clock host_clk -max 4.0 $host_inputs
set_input_delay -clock host_clk -min 0.0 $host_inputs

set_output_delay -clock host_tx_clk -max 4.0 $host_outputs
set_output_delay -clock host_tx_clk -min 0.0 $host_outputs

if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    set_input_delay -clock pat_clk -max 0.0 [get_ports scan_en]
    set_input_delay -clock pat_clk -min 0.0 [get_ports scan_en]

    # scan_en settles before the tester pulses pat_clk, so only its setup
    # is repaired in the flow and its hold is cut.
    set_false_path -hold -from [get_ports scan_en]
}

# ============================================================================
# Reset
# ============================================================================
# rst_n is asynchronous to every clock and is released through a two-stage
# synchronizer in each domain. Its assertion is bounded to one period, with
# clock latency ignored, and removal is cut since the synchronizer retimes it.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ============================================================================
# Crossings
# ============================================================================
# pat_clk, ret_clk and host_clk are asynchronous. Each crossing ends on a
# two-stage synchronizer or a reset synchronizer, or carries a Gray pointer
# or data held stable until a synchronized flag reads it. Setup is bounded to
# one period with clock latency ignored, so that Gray bits stay within a
# cycle of each other and held data settles before its flag, and hold is cut.

# Return FIFO write pointer and entries into the pattern domain
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ret_clk] -to [get_clocks pat_clk]
set_false_path -hold -from [get_clocks ret_clk] -to [get_clocks pat_clk]

# Pattern reset releasing the return FIFO write half
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pat_clk] -to [get_clocks ret_clk]
set_false_path -hold -from [get_clocks pat_clk] -to [get_clocks ret_clk]

# Request FIFO, response acknowledge, drain FIFO read pointers and the
# pattern soft reset into the pattern domain
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks pat_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks pat_clk]

# Drain FIFO write pointers, held responses, and the pattern reset into the
# host halves of the crossings
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pat_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks pat_clk] -to [get_clocks host_clk]

# Return soft reset into the return FIFO write half
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks ret_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks ret_clk]
