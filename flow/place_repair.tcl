# ============================================================================
# place_repair.tcl    Setup repair between global and detailed placement
# ============================================================================

# Sourced after the stock electrical repair of the placed netlist. Hold
# waits for the clock tree, so only setup is repaired here, and the detailed
# placement step that follows legalizes the new and resized cells.
global_connect

estimate_parasitics -placement
repair_timing -setup -verbose

# Repair buffers come without supplies.
global_connect

report_worst_slack -max -digits 3
report_tns -max -digits 3
