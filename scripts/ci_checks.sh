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
# Sources: lock, design and bench, then coverage and mutants once the bench
# passes
# ----------------------------------------------------------------------------
# Release 1.1 runs the same checks, and its planted faults, on the patched
# copy of the sources, beside the flow below.
rm -f build/ci/eco_*.rc
step eco_sources make eco-sources
eco_checks() {
    background_step eco_signoff signoff run signoff/blida_tpe_eco.toml --only lock,design,bench --out build/signoff/ci_eco
    if bench_passed build/signoff/ci_eco/report.json; then
        background_step eco_coverage signoff run signoff/blida_tpe_eco.toml --only coverage --out build/signoff/ci_eco_coverage
        background_step eco_mutants signoff run signoff/blida_tpe_eco.toml --only mutants --out build/signoff/ci_eco_mutants
        background_step eco_faults signoff run signoff/blida_tpe_eco.toml --only faults --out build/signoff/ci_eco_faults
    fi
}
eco_checks &
eco_job=$!

# Release 1.2 likewise, on its own copy with the 1.2 patches
rm -f build/ci/eco12_*.rc
step eco12_sources make eco12-sources
eco12_checks() {
    background_step eco12_signoff signoff run signoff/blida_tpe_eco12.toml --only lock,design,bench --out build/signoff/ci_eco12
    if bench_passed build/signoff/ci_eco12/report.json; then
        background_step eco12_coverage signoff run signoff/blida_tpe_eco12.toml --only coverage --out build/signoff/ci_eco12_coverage
        background_step eco12_mutants signoff run signoff/blida_tpe_eco12.toml --only mutants --out build/signoff/ci_eco12_mutants
        background_step eco12_faults signoff run signoff/blida_tpe_eco12.toml --only faults --out build/signoff/ci_eco12_faults
    fi
}
eco12_checks &
eco12_job=$!

step signoff signoff run signoff/blida_tpe.toml --only lock,design,bench --out build/signoff/ci
if bench_passed build/signoff/ci/report.json; then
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

# ----------------------------------------------------------------------------
# Release 1.1 and 1.2 sources
# ----------------------------------------------------------------------------
wait $eco_job
for name in eco_signoff eco_coverage eco_mutants eco_faults; do
    counted_step $name
done
wait $eco12_job
for name in eco12_signoff eco12_coverage eco12_mutants eco12_faults; do
    counted_step $name
done

echo
if ((failed)); then
    echo "missed: ${missed[*]}"
fi
echo "ci: $passed passed, $failed failed"
exit $((failed > 0))
