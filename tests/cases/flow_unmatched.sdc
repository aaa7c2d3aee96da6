# ============================================================================
# flow_unmatched.sdc    Faulty constraints that the flow check must reject
# ============================================================================

create_clock -name pat_clk  -period 10.0 [get_ports pat_clk]
create_clock -name ret_clk  -period 10.0 [get_ports ret_clk]
create_clock -name host_clk -period 10.0 [get_ports host_clk]
create_generated_clock -name drv_clk     -source [get_ports pat_clk]  -divide_by 1 [get_ports drv_clk]
create_generated_clock -name host_tx_clk -source [get_ports host_clk] -divide_by 1 [get_ports host_tx_clk]

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set_input_delay  -clock ret_clk  5.0 [get_ports {site*_dq[*]}]
set_input_delay  -clock host_clk 4.0 [get_ports {host_rxd[*] host_rx_valid}]
set_output_delay -clock drv_clk  4.5 [get_ports {site*_cle site*_ale site*_dq[*]}]
set_max_delay 10.0 -from [get_ports rst_n]

# Fault: the host outputs have no budget
# Fault: a port name that matches nothing
set_false_path -hold -from [get_ports host_rxdata*]
