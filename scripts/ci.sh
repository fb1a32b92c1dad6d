#!/bin/bash
# Runs each landing step in turn, logs it under build/ci/, and ends with a count.
# Every step runs even after a failure, so one report shows all that is broken.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

# Model and generated sources once, then the steps of each configuration. A step is a make
# target, with DESIGN for the derivative.
steps=(
    "model-check"
    "generated-check"
    "function"
    "flow-ci"
    "early"
    "function DESIGN=ratnagiri_csr4"
    "flow-ci DESIGN=ratnagiri_csr4"
    "early DESIGN=ratnagiri_csr4"
    "function DESIGN=ratnagiri_csr_r2 FUNCTION_CHECKS=lock,design,bench"
    "function DESIGN=ratnagiri_csr_s90 FUNCTION_CHECKS=lock,design,bench"
    "function DESIGN=ratnagiri_csr4_2k FUNCTION_CHECKS=lock,design,bench"
    "flow-ci DESIGN=ratnagiri_csr4_2k"
    "early DESIGN=ratnagiri_csr4_2k"
    "burst-sim DESIGN=ratnagiri_csr4_2k"
    "burst-sim-test DESIGN=ratnagiri_csr4_2k"
    "tracker-sim"
    "tracker-sim-test"
    "tracker-sim DESIGN=ratnagiri_csr4"
    "tracker-sim DESIGN=ratnagiri_csr4_2k"
)

passed=0
failed=0
for step in "${steps[@]}"; do
    read -r -a words <<< "$step"
    log="build/ci/$(echo "$step" | sed 's/ DESIGN=/./; s/ .*//').log"
    start=$(date +%s)
    if make --no-print-directory "${words[@]}" > "$log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    echo "$result  $step  ($(( $(date +%s) - start )) s, $log)"
    if [ "$result" = FAIL ]; then
        tail -n 25 "$log" | sed 's/^/    /'
    fi
done

echo "ci: ${passed} passed, ${failed} failed"
test "$failed" -eq 0
