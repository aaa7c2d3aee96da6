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
    REPORT=$1 tclsh <<'END'
package require json
if {[catch {open $env(REPORT)} stream]} { exit 1 }
set report [json::json2dict [read $stream]]
exit [expr {[dict exists $report checks bench status] && [dict get $report checks bench status] eq "pass" ? 0 : 1}]
END
}

# A step run in the background leaves its log and exit status, which are
# counted once it has been waited for.
background_step() {
    local name=$1
    shift
    "$@" >"build/ci/$name.log" 2>&1
    echo $? >"build/ci/$name.rc"
}

counted_step() {
    local name=$1
    echo "=== $name"
    cat "build/ci/$name.log" 2>/dev/null
    if [[ -f build/ci/$name.rc && $(cat "build/ci/$name.rc") == 0 ]]; then
        echo "--- $name passed"
        passed=$((passed + 1))
    else
        echo "--- $name failed"
        failed=$((failed + 1))
        missed+=("$name")
    fi
}

# ----------------------------------------------------------------------------
# Sources: lock, design and bench, then coverage, mutants and the planted
# faults beside the flow once the bench passes
# ----------------------------------------------------------------------------
rm -f build/ci/*.rc
step signoff signoff run signoff/blida_tpe.toml --only lock,design,bench --out build/signoff/ci
bench_checks() {
    if bench_passed build/signoff/ci/report.json; then
        background_step coverage signoff run signoff/blida_tpe.toml --only coverage --out build/signoff/ci_coverage
        background_step mutants signoff run signoff/blida_tpe.toml --only mutants --out build/signoff/ci_mutants
        background_step faults signoff run signoff/blida_tpe.toml --only faults --out build/signoff/ci_faults
    fi
}
bench_checks &
bench_job=$!

# ----------------------------------------------------------------------------
# Flow through placement, and what it must never leave
# ----------------------------------------------------------------------------
step flow make place
step flow_check env ODB=$placed openroad -no_init -exit scripts/flow_check.tcl
step early signoff run signoff/blida_tpe.toml --early $placed --out build/signoff/ci_early
step floorplan env ODB=$placed openroad -no_init -exit scripts/floorplan_check.tcl
step tm2_space bash scripts/tm2_floorplan.sh $results/2_floorplan.odb build/ci/tm2_floorplan
step pad_listing env ODB=$placed OUT=build/ci/pad_order.txt openroad -no_init -exit scripts/pad_order.tcl
step pad_order python3 scripts/pad_order_check.py build/ci/pad_order.txt --committed doc/pad_order.txt
step reset_sim tclsh scripts/reset_sim.tcl $results/1_2_yosys.v

# ----------------------------------------------------------------------------
# Own checks on their faulty inputs
# ----------------------------------------------------------------------------
step cases env ODB=$placed bash scripts/check_cases.sh

# ----------------------------------------------------------------------------
# Coverage, mutants and faults
# ----------------------------------------------------------------------------
wait $bench_job
for name in coverage mutants faults; do
    counted_step $name
done

echo
if ((failed)); then
    echo "missed: ${missed[*]}"
fi
echo "ci: $passed passed, $failed failed"
exit $((failed > 0))
