# ============================================================================
# blida_tpe_shift.sdc    Scan shift mode constraints, 25 MHz
# ============================================================================

set_units -time ns -capacitance pF

# ============================================================================
# Clocks
# ============================================================================
create_clock -name pat_clk -period 40.0 [get_ports pat_clk]

# Both forwarded clocks come from pat_clk in shift, host_tx_clk through the
# host test mux
create_generated_clock -name drv_clk     -source [get_ports pat_clk] -divide_by 1 [get_ports drv_clk]
create_generated_clock -name host_tx_clk -source [get_ports pat_clk] -divide_by 1 [get_ports host_tx_clk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================
# Test mode puts the ret_clk and host_clk branches on pat_clk through the
# test muxes and gives every domain its reset straight from rst_n.
set_case_analysis 1 [get_ports test_mode]

# Every scan flip-flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# The tester holds rst_n inactive during shift, so that no reset clears the
# chains. Its assertion is timed in the functional mode.
set_case_analysis 1 [get_ports rst_n]

# ============================================================================
# Derates and board
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_load 10.0 [all_outputs]
set_input_transition 1.0 [all_inputs]

# ============================================================================
# Tester interface
# ============================================================================
# The tester drives every input 10 ns after the pat_clk edge at its pad,
# within 1 ns, and strobes every output a quarter period before the next
# edge. The scan chains enter on host_rxd and leave on host_txd.
set shift_inputs  [get_ports {site*_dq[*] host_rxd[*] host_rx_valid}]
set shift_outputs [get_ports {site*_cle site*_ale site*_dq[*] host_txd[*] host_tx_valid}]

set_input_delay -clock pat_clk -max 11.0 $shift_inputs
set_input_delay -clock pat_clk -min 9.0  $shift_inputs

set_output_delay -clock pat_clk -max 10.0 $shift_outputs
set_output_delay -clock pat_clk -min 0.0  $shift_outputs
