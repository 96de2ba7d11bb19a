#!/bin/bash
# every check of a landing; each runs even when an earlier one failed
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
names=()

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@" > build/ci/$name.out 2>&1; then
        passed=$((passed + 1))
        echo "== $name: pass"
    else
        failed=$((failed + 1))
        names+=("$name")
        echo "== $name: FAIL"
    fi
    tail -25 build/ci/$name.out
}

# the function checks build and run the testbench on their own threads, beside the flow
signoff run signoff/mdd.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci > build/ci/function.out 2>&1 &
function_job=$!

# release 1.1: the patches must apply, and the patched bench must pass on the patched RTL
(
    make eco-src > build/ci/eco-patches.out 2>&1 || exit 3
    signoff run signoff/mdd_eco.toml --only lock,design,bench --out build/signoff/ci_eco > build/ci/eco-function.out 2>&1
) &
eco_job=$!

# release 1.2: the same patches on the grade's copy, and the bench, coverage and mutants at the grade's
# 800 ps core period
(
    make grade-src > build/ci/grade-patches.out 2>&1 || exit 3
    signoff run signoff/mdd_1250.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_grade > build/ci/grade-function.out 2>&1
) &
grade_job=$!

# release 1.3: its gate patch on release 1.1's copy, and the bench, coverage and mutants of the gated RTL
(
    make lp-src > build/ci/lp-patches.out 2>&1 || exit 3
    signoff run signoff/mdd_lp.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_lp > build/ci/lp-function.out 2>&1
) &
lp_job=$!

step flow make flow-place
step floorplan make check-floorplan
step equivalence make equiv
step early make early


echo "== function: signoff run --only lock,design,bench,coverage,mutants"
if wait $function_job; then
    passed=$((passed + 1))
    echo "== function: pass"
else
    failed=$((failed + 1))
    names+=("function")
    echo "== function: FAIL"
fi
tail -25 build/ci/function.out

echo "== eco: make eco-src, then signoff run signoff/mdd_eco.toml --only lock,design,bench"
wait $eco_job
eco_status=$?
if [ $eco_status -eq 0 ]; then
    passed=$((passed + 2))
    echo "== eco-patches: pass"
    echo "== eco-function: pass"
elif [ $eco_status -eq 3 ]; then
    failed=$((failed + 2))
    names+=("eco-patches" "eco-function")
    echo "== eco-patches: FAIL (no patched sources, so the ECO bench did not run)"
else
    passed=$((passed + 1))
    failed=$((failed + 1))
    names+=("eco-function")
    echo "== eco-patches: pass"
    echo "== eco-function: FAIL"
fi
tail -25 build/ci/eco-patches.out
[ -f build/ci/eco-function.out ] && tail -25 build/ci/eco-function.out

# release 1.1's counter clear at the registers' ports, on the sources that the ECO job patched
step regs-clear make eco-regs-clear

echo "== grade: make grade-src, then signoff run signoff/mdd_1250.toml --only lock,design,bench,coverage,mutants"
wait $grade_job
grade_status=$?
if [ $grade_status -eq 0 ]; then
    passed=$((passed + 2))
    echo "== grade-patches: pass"
    echo "== grade-function: pass"
elif [ $grade_status -eq 3 ]; then
    failed=$((failed + 2))
    names+=("grade-patches" "grade-function")
    echo "== grade-patches: FAIL (no patched sources, so the grade's bench did not run)"
else
    passed=$((passed + 1))
    failed=$((failed + 1))
    names+=("grade-function")
    echo "== grade-patches: pass"
    echo "== grade-function: FAIL"
fi
tail -25 build/ci/grade-patches.out
[ -f build/ci/grade-function.out ] && tail -25 build/ci/grade-function.out

echo "== lp: make lp-src, then signoff run signoff/mdd_lp.toml --only lock,design,bench,coverage,mutants"
wait $lp_job
lp_status=$?
if [ $lp_status -eq 0 ]; then
    passed=$((passed + 2))
    echo "== lp-patches: pass"
    echo "== lp-function: pass"
elif [ $lp_status -eq 3 ]; then
    failed=$((failed + 2))
    names+=("lp-patches" "lp-function")
    echo "== lp-patches: FAIL (no patched sources, so release 1.3's bench did not run)"
else
    passed=$((passed + 1))
    failed=$((failed + 1))
    names+=("lp-function")
    echo "== lp-patches: pass"
    echo "== lp-function: FAIL"
fi
tail -25 build/ci/lp-patches.out
[ -f build/ci/lp-function.out ] && tail -25 build/ci/lp-function.out

# release 1.3 against release 1.1: the layout through placement with its floorplan check, equivalence
# and early sign-off, the gates after reset, the beats at every clock seed and the gate-enable mutants
step lp-flow make lp-place
step lp-floorplan make lp-check-floorplan
step lp-equivalence make lp-equiv
step lp-early make lp-early
step lp-xprop make lp-xprop
step lp-lane-overflow make lp-lane-overflow
step lp-compare make lp-compare-beats
step lp-gate-mutants make lp-gate-mutants

# the merge and header-stage cases at the block's ports, on releases 1.0, 1.1 and 1.3
step faults make faults-1.0 faults-1.1 lp-faults

# the bench's asynchronous clocks: every run of the four benches at clock seeds 1 to 10 (888.89 ps for
# releases 1.0, 1.1 and 1.3, 800 ps for the grade), the phase check on a bad input, the clear mutants;
# the release runs' own checks take seeds 1 to 20
step bench-clocks make -k -j 3 bench-clocks BENCH_SEEDS=10

[ $failed -eq 0 ] || echo "failed: ${names[*]}"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
