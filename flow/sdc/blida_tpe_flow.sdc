# ============================================================================
# blida_tpe_flow.sdc    Flow constraints, functional with scan_en free
# ============================================================================

# The functional constraints with scan_en left free, so that placement and
# hold repair also see the shift paths through the scan muxes
set ::scan_enable_free 1

# Synthesis reads a copy of this file from its results folder, so the
# functional file is then found beside the original.
set sdc_folder [file dirname [file normalize [info script]]]
if {![file exists [file join $sdc_folder blida_tpe_func.sdc]]} {
    set sdc_folder [file dirname [file normalize $::env(SDC_FILE)]]
}

source [file join $sdc_folder blida_tpe_func.sdc]
