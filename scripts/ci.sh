#!/usr/bin/env bash
# ============================================================================
# ci.sh : integration checks run on every landing
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

# Each step runs to its end and is counted, so one failure does not hide the rest.
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -25 "$log" | sed 's/^/      /'
    fi
}


# ----------------------------------------------------------------------------
# Function checks, beside the flow
# ----------------------------------------------------------------------------

( signoff run signoff/npml.toml -j 6 --only lock,design,bench,coverage,mutants \
      --out build/signoff/ci-function > build/ci/function.log 2>&1
  echo $? > build/ci/function.status ) &
function_job=$!

# The same checks of release 1.1.2, on its patched copy of the sources. Its
# testbench takes about 14 minutes to compile on one core, so its mutant runs
# come last and get the cores that the 1.0 checks and the flow leave free.
( make eco3-src > build/ci/function-eco3.log 2>&1 &&
  signoff run signoff/npml_eco3.toml -j 12 --only lock,design,bench,coverage,mutants \
      --out build/signoff/ci-function-eco3 >> build/ci/function-eco3.log 2>&1
  echo $? > build/ci/function-eco3.status ) &
function_eco3_job=$!

# The sources of 1.1.1 and 1.2 get the lock and design checks. Their bench,
# coverage and mutant runs are left to make signoff, as are the gate-level
# runs of every release.
( make eco1-src > build/ci/function-eco1.log 2>&1 &&
  signoff run signoff/npml_eco1.toml -j 1 --only lock,design \
      --out build/signoff/ci-function-eco1 >> build/ci/function-eco1.log 2>&1
  echo $? > build/ci/function-eco1.status ) &
function_eco1_job=$!

( make eco2-src > build/ci/function-eco2.log 2>&1 &&
  signoff run signoff/npml_eco2.toml -j 1 --only lock,design \
      --out build/signoff/ci-function-eco2 >> build/ci/function-eco2.log 2>&1
  echo $? > build/ci/function-eco2.status ) &
function_eco2_job=$!

# ----------------------------------------------------------------------------
# Flow through placement, floorplan targets, equivalence
# ----------------------------------------------------------------------------

step flow             make place THREADS=8 CPUS=0-7
step check-floorplan  make check-floorplan
step equivalence      make equivalence
export SIGNOFF_LOG=build/ci/early-verdict.log
step early            bash -c "signoff run signoff/npml.toml -j 8 --early build/npml/placed.def \
                          --out build/signoff/ci-early | tee $SIGNOFF_LOG; \
                          grep -q '^SIGNOFF PARTIAL' $SIGNOFF_LOG"

# ----------------------------------------------------------------------------
# Bench at eight conditions, counter wrap, R5 criterion and its fault
# ----------------------------------------------------------------------------

step bench-checks     make check-conditions8 check-counter-wrap check-r5-long check-r5-fault \
                          R5_SEEDS=4 R5_FAULT_CYCLES=25000

# ----------------------------------------------------------------------------
# Surviving mutants, proof and comparison
# ----------------------------------------------------------------------------

step mutant-proofs    make check-mutant-proofs check-mutant-91-scan

# ----------------------------------------------------------------------------
# Saturation flag at the field limits, on 1.1.2 and against 1.1.1
# ----------------------------------------------------------------------------

wait $function_eco1_job $function_eco3_job
step sat-clip         make eco3-sat-clip eco3-sat-clip-fault SAT_CLIP_FAULT_CHECKS=check-sat-clip CHECK_CPUS=0-7

# ----------------------------------------------------------------------------
# Function checks, collected
# ----------------------------------------------------------------------------

wait $function_job $function_eco2_job
for name in function function-eco1 function-eco2 function-eco3; do
    log=build/ci/$name.log
    if [ "$(cat build/ci/$name.status 2>/dev/null)" = 0 ] \
       && grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' $log; then
        passed=$((passed + 1))
        echo "PASS  $name"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name, last lines of $log:"
        tail -25 $log | sed 's/^/      /'
    fi
    grep '^\(PASS\|FAIL\|OPEN\|SIGNOFF\)\|^ *fail' $log | sed 's/^/      /'
done

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
