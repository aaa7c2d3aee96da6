# ============================================================================
# clock_slew_tight.sdc    Functional constraints with a clock slew limit
# ============================================================================

# The functional constraints, and a clock-path slew limit that every tree
# of this chip misses, so that the clock tree report must fail on it
source [file join [file dirname [file normalize [info script]]] .. .. flow sdc blida_tpe_func.sdc]

set_max_transition 0.05 -clock_path [all_clocks]
