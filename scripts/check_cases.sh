#!/usr/bin/env bash
# ============================================================================
# check_cases.sh    Runs each own check on its faulty input
# ============================================================================
# Usage: ODB=<placed database> bash scripts/check_cases.sh
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp

# Every case is judged bare, whatever signoff/pending holds open
export PENDING=/dev/null
out=build/ci/cases
mkdir -p "$out"
missed=0

# Every target named for a case must fail on the faulty input. One that also
# fails on the clean input is marked, since the fault then shows nothing new.
expect() {
    local name=$1 targets=$2 clean=$3 faulty=$4
    echo "--- case $name"
    if [[ -n $clean ]]; then eval "$clean" >"$out/$name.clean.log" 2>&1; fi
    eval "$faulty" >"$out/$name.faulty.log" 2>&1
    local status=$?
    if ((status == 0)); then
        echo "case $name: the check passed on its faulty input"
        missed=$((missed + 1))
    fi
    for target in $targets; do
        if grep -Eq "^FAIL +$target( |$)" "$out/$name.faulty.log"; then
            local note=""
            if [[ -n $clean ]] && grep -Eq "^FAIL +$target( |$)" "$out/$name.clean.log"; then
                note=" (also fails on the clean input)"
            fi
            echo "case $name: $target fails as it must$note"
        else
            echo "case $name: $target does not fail"
            missed=$((missed + 1))
        fi
    done
}

# ----------------------------------------------------------------------------
# Flow check: an unmatched name and outputs without a budget
# ----------------------------------------------------------------------------
expect flow "sdc_matches unconstrained_output_delay" \
    "ODB=$ODB openroad -no_init -exit scripts/flow_check.tcl" \
    "ODB=$ODB SDC=tests/cases/flow_unmatched.sdc openroad -no_init -exit scripts/flow_check.tcl"

# ----------------------------------------------------------------------------
# Floorplan check: planted faults and routing above Metal5
# ----------------------------------------------------------------------------
ODB=$ODB OUT=$out/floorplan_faults.odb openroad -no_init -exit tests/cases/floorplan_faults.tcl >"$out/plant.log" 2>&1 ||
    { echo "case floorplan: the faults could not be planted (see $out/plant.log)"; missed=$((missed + 1)); }
expect floorplan "utilization keep_out_cells pin_sides pat_clk_centred macro_orientation routing_layers scan_chains" \
    "ODB=$ODB openroad -no_init -exit scripts/floorplan_check.tcl" \
    "ODB=$out/floorplan_faults.odb FLOORPLAN_ODB=$out/floorplan_faults.odb CONFIG=tests/cases/config_layers.mk SCAN_EXCLUDE='spare_*' openroad -no_init -exit scripts/floorplan_check.tcl"

# ----------------------------------------------------------------------------
# Scaled IR drop: a rail over 2% at 1.25 times the power
# ----------------------------------------------------------------------------
expect ir "VDD" "" "tclsh scripts/ir_scaled.tcl tests/cases/ir_over_report.json"

# ----------------------------------------------------------------------------
# Reset simulation: the same netlist without a reset pulse
# ----------------------------------------------------------------------------
netlist=${NETLIST:-$(dirname "$ODB")/1_2_yosys.v}
expect reset_sim "outputs" \
    "tclsh scripts/reset_sim.tcl $netlist" \
    "tclsh scripts/reset_sim.tcl $netlist +reset_cycles=0"

# ----------------------------------------------------------------------------
# Scan shift simulation: a DQ pad and a pattern memory enabled without scan_en
# ----------------------------------------------------------------------------
chains=${CHAINS:-$(dirname "$ODB" | sed 's#/results/#/reports/#')/scan_chains.txt}
ODB=$ODB OUT=$out/scan_enable_faults.odb openroad -no_init -exit tests/cases/scan_enable_faults.tcl >"$out/scan_plant.log" 2>&1 ||
    { echo "case scan_enables: the faults could not be planted (see $out/scan_plant.log)"; missed=$((missed + 1)); }
expect scan_enables "dq_enable macro_enable" \
    "bash scripts/scan_shift_sim.sh $ODB $chains $out/scan_enables_clean" \
    "bash scripts/scan_shift_sim.sh $out/scan_enable_faults.odb $chains $out/scan_enables_faulty"

# ----------------------------------------------------------------------------
# Pad order: planted faults in a copy of the committed listing
# ----------------------------------------------------------------------------
python3 tests/cases/pad_order_faults.py doc/pad_order.txt "$out/pad_order_faults.txt" >"$out/pad_plant.log" 2>&1 ||
    { echo "case pad_order: the faults could not be planted (see $out/pad_plant.log)"; missed=$((missed + 1)); }
expect pad_order "listing floorplan_counts floorplan_signals floorplan_filler integration_order integration_refs committed" \
    "python3 scripts/pad_order_check.py doc/pad_order.txt --committed doc/pad_order.txt" \
    "python3 scripts/pad_order_check.py $out/pad_order_faults.txt --committed doc/pad_order.txt"

# ----------------------------------------------------------------------------
# Pad load: a board load beyond the bidirectional pads' tables
# ----------------------------------------------------------------------------
io_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib
expect pad_load "board_load" \
    "python3 scripts/pad_load.py --netlist $netlist --sdc flow/sdc/blida_tpe_func.sdc --liberty $io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib" \
    "python3 scripts/pad_load.py --netlist $netlist --sdc tests/cases/pad_load_heavy.sdc --liberty $io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"

# ----------------------------------------------------------------------------
# Pad ring decks: a TopVia2 array over a VDD pad's own cuts, and core rings
# 3 um apart
# ----------------------------------------------------------------------------
klayout -b -r tests/cases/pad_ring_faults.py -rd clean="$out/pad_case_clean.gds" \
    -rd faulty="$out/pad_case_faulty.gds" >"$out/pad_ring_plant.log" 2>&1 ||
    { echo "case pad_ring: the faults could not be planted (see $out/pad_ring_plant.log)"; missed=$((missed + 1)); }
expect pad_ring "TV2.a TV2.b TM2.bR" \
    "bash scripts/pad_ring_drc.sh $out/pad_case_clean.gds pad_case '-200 220 280 600' $out/pad_ring_clean 2" \
    "bash scripts/pad_ring_drc.sh $out/pad_case_faulty.gds pad_case '-200 220 280 600' $out/pad_ring_faulty 2"

# ----------------------------------------------------------------------------
# Antenna deck on the GDS: a diode that joins a long wire only on Metal3
# ----------------------------------------------------------------------------
klayout -b -r tests/cases/antenna_faults.py -rd clean="$out/antenna_case_clean.gds" \
    -rd faulty="$out/antenna_case_faulty.gds" >"$out/antenna_plant.log" 2>&1 ||
    { echo "case antenna: the faults could not be planted (see $out/antenna_plant.log)"; missed=$((missed + 1)); }
expect antenna "Ant.b_Metal2" \
    "bash scripts/antenna_gds.sh $out/antenna_case_clean.gds antenna_case $out/antenna_clean" \
    "bash scripts/antenna_gds.sh $out/antenna_case_faulty.gds antenna_case $out/antenna_faulty"

if ((missed)); then
    echo "CASES FAIL ($missed misses)"
    exit 1
fi
echo "CASES PASS"
