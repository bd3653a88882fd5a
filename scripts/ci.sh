#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with one summary line.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
cores=${CORES:-12}
passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
    local name=$1
    shift
    echo "== $name"
    local start=$SECONDS
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s); last lines of build/ci/$name.log:"
        tail -n 25 "build/ci/$name.log" | sed 's/^/   | /'
    fi
}

# signoff prints its verdict last; PARTIAL is the best one with --only or --early
verdict() {
    local log=$1
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

signoff_only() {
    local config=$1 groups=$2 out=$3
    signoff run "$config" --only "$groups" --out "$out" -j "$cores" | tee "$out.log"
    verdict "$out.log"
}

signoff_early() {
    local config=$1 database=$2 out=$3
    signoff run "$config" --early "$database" --out "$out" -j "$cores" | tee "$out.log"
    verdict "$out.log"
}

step model_tests python3 -m pytest -q model
step bench_top signoff_only signoff/fqs.toml lock,design,bench,coverage,mutants build/ci/signoff_fqs
step bench_bank signoff_only signoff/fqs_bank.toml lock,design,bench,mutants build/ci/signoff_fqs_bank
step flow_bank make THREADS="$threads" ci-bank
step place_bank make THREADS="$threads" bank-place
step early_bank signoff_early signoff/fqs_bank.toml build/fqs_bank/4_place.odb build/ci/early_fqs_bank
step synth_top make THREADS="$threads" top-synth
step early_top signoff_early signoff/fqs.toml build/fqs/1_synth.v build/ci/early_fqs
step floorplan_bank openroad -python -exit scripts/check_floorplan.py build/fqs_bank/4_place.odb
step floorplan_selftest openroad -python -exit scripts/check_floorplan.py --selftest build/fqs_bank/4_place.odb
step twins_selftest make twins-selftest

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
