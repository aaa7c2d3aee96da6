#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh    Landing checks from sources to the placed database
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
results=build/flow/results/ihp-sg13g2/blida_tpe/base
placed=$results/3_place.odb
mkdir -p build/ci

passed=0
failed=0
missed=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" 2>&1 | tee "build/ci/$name.log"; then
        echo "--- $name passed"
        passed=$((passed + 1))
    else
        echo "--- $name failed"
        failed=$((failed + 1))
        missed+=("$name")
    fi
}

bench_passed() {
    tclsh <<'END'
package require json
if {[catch {open build/signoff/ci/report.json} stream]} { exit 1 }
set report [json::json2dict [read $stream]]
exit [expr {[dict exists $report checks bench status] && [dict get $report checks bench status] eq "pass" ? 0 : 1}]
END
}

# ----------------------------------------------------------------------------
# Sources: lock, design and bench, then coverage and mutants once the bench
# passes
# ----------------------------------------------------------------------------
step signoff signoff run signoff/blida_tpe.toml --only lock,design,bench --out build/signoff/ci
if bench_passed; then
    step coverage signoff run signoff/blida_tpe.toml --only coverage --out build/signoff/ci_coverage
    step mutants signoff run signoff/blida_tpe.toml --only mutants --out build/signoff/ci_mutants
fi

# ----------------------------------------------------------------------------
# Flow through placement, and what it must never leave
# ----------------------------------------------------------------------------
step flow make place
step flow_check env ODB=$placed openroad -no_init -exit scripts/flow_check.tcl
step early signoff run signoff/blida_tpe.toml --early $placed --out build/signoff/ci_early
step floorplan env ODB=$placed openroad -no_init -exit scripts/floorplan_check.tcl
step pad_listing env ODB=$placed OUT=build/ci/pad_order.txt openroad -no_init -exit scripts/pad_order.tcl
step pad_order python3 scripts/pad_order_check.py build/ci/pad_order.txt --committed doc/pad_order.txt
step reset_sim tclsh scripts/reset_sim.tcl $results/1_2_yosys.v

# ----------------------------------------------------------------------------
# Own checks on their faulty inputs
# ----------------------------------------------------------------------------
step cases env ODB=$placed bash scripts/check_cases.sh

echo
if ((failed)); then
    echo "missed: ${missed[*]}"
fi
echo "ci: $passed passed, $failed failed"
exit $((failed > 0))
