#!/usr/bin/env tclsh
# ============================================================================
# reset_sim.tcl    Four-state reset simulation of the synthesized netlist
# ============================================================================
# Usage: tclsh scripts/reset_sim.tcl [netlist] [plusarg ...]

set check_name reset_sim
source [file join [file dirname [info script]] verdict.tcl]

set netlist build/flow/results/ihp-sg13g2/blida_tpe/base/1_2_yosys.v
if {$argc > 0} { set netlist [lindex $argv 0] }
set plusargs [lrange $argv 1 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set models [list \
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $kit/sg13g2_io/verilog/sg13g2_io.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v]

set folder build/reset_sim
file mkdir $folder

# The cell models' timing checks draw warnings from Icarus that change nothing.
if {![file exists $netlist]} {
    judge outputs 0 "$netlist does not exist"
    verdict
}
file delete -force $folder/sim
if {[catch {exec iverilog -g2012 -o $folder/sim -s reset_sim_tb tests/reset_sim_tb.v $netlist {*}$models 2>@1} message]} {
    if {![file exists $folder/sim]} {
        judge outputs 0 "iverilog failed: [lindex [split $message \n] 0]"
        verdict
    }
}

catch {exec vvp -n $folder/sim {*}$plusargs 2>@1} log
puts $log
if {[regexp {RESULT unknown_cycles (\d+) of (\d+)} $log -> unknown total]} {
    judge outputs [expr {$unknown == 0}] "$unknown of $total cycles after reset with an unknown output ([file tail $netlist])"
} else {
    judge outputs 0 "the simulation gave no result"
}
verdict
