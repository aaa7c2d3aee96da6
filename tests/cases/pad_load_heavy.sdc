# ============================================================================
# pad_load_heavy.sdc    Board load beyond the bidirectional pads' tables
# ============================================================================
set_load 12.0 [all_outputs]
