#!/bin/bash
# -----------------------------------------------------------------------------
# run_xcheck_verdict_check.sh : the four-state verdict on small log cases
# -----------------------------------------------------------------------------
# tb/xcheck_verdict.sh must pass a run that ends in BENCH PASS with a count
# of 0, and refuse each bad case with its own message:
#   bench_fail.log       count 0, run ends in BENCH FAIL: 40 errors
#   unknown_control.log  count 3, run ends in BENCH PASS
#   no_count.log         run ends in BENCH PASS, no count printed
#   no_end.log           count 0, no BENCH line (run stopped early)
# A refusal counts only with exit code 1 and the expected line, so a crash
# or a usage error is not taken as the expected failure.
set -u
CASES=tests/cases/xcheck
status=0

# expect CASE EXIT PATTERN: run the verdict and compare exit code and output
expect() {
  local case_file=$1 want_exit=$2 pattern=$3 out rc
  out=$(sh tb/xcheck_verdict.sh "$CASES/$case_file" 2>&1)
  rc=$?
  if [ "$rc" -eq "$want_exit" ] && grep -q -- "$pattern" <<<"$out"; then
    echo "PASS $case_file: exit $rc, '$pattern'"
  else
    echo "FAIL $case_file: exit $rc, wanted $want_exit and '$pattern'; output:"
    echo "$out"
    status=1
  fi
}

expect pass.log            0 "^xcheck PASS: the run passed"
expect bench_fail.log      1 "^xcheck FAIL: the four-state run reports failures"
expect unknown_control.log 1 "^xcheck FAIL: 3 cycles with an unknown control output"
expect no_count.log        1 "^xcheck FAIL: no count of unknown control outputs"
expect no_end.log          1 "^xcheck FAIL: the four-state run did not reach its end"
exit $status
