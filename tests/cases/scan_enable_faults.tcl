# ============================================================================
# scan_enable_faults.tcl    Ungated DQ and SRAM enables in a database copy
# ============================================================================
# Usage: ODB=<placed database> OUT=<faulty copy> openroad -no_init -exit tests/cases/scan_enable_faults.tcl

read_db $::env(ODB)
set block [ord::get_db_block]

proc net_matching {pattern} {
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp $pattern [$net getName]]} {
            return $net
        }
    }
    utl::error FLW 971 "No net matches $pattern"
}

proc reconnect {iterm net} {
    $iterm disconnect
    $iterm connect $net
    puts "scan_enable_faults: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
}

# Site 0's DQ0 pad driven by the engine's output enable without scan_en
set pad [$block findInst u_pad_site0_dq0/u_cell]
if {$pad eq "NULL"} {
    utl::error FLW 972 "No pad u_pad_site0_dq0/u_cell"
}
reconnect [$pad findITerm c2p_en] [net_matching {g_site\\?\[0\\?\]\.u_site\.engine_dq_oe$}]

# Site 0's pattern memory enabled by its wrapper's input without scan_en
set macro NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist" &&
        [regexp {g_site\\?\[0\\?\]} [$inst getName]]} {
        set macro $inst
    }
}
if {$macro eq "NULL"} {
    utl::error FLW 973 "No pattern memory of site 0"
}
reconnect [$macro findITerm A_MEN] [net_matching {g_site\\?\[0\\?\]\.u_site\.u_memory\.enable$}]

write_db $::env(OUT)
