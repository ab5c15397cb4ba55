#!/bin/bash
# -----------------------------------------------------------------------------
# run_checks.sh : the cell and SLVT check on small DEF cases
# -----------------------------------------------------------------------------
# The good case must pass; each bad one must fail with its own message.
# A crash or a usage error is not taken as the expected failure: the exit
# code must be 1 and the output must hold the expected line.
set -u
PYTHON=${PYTHON:-python3}
status=0

# expect CASE EXIT PATTERN: run the check and compare exit code and output
expect() {
  local case_file=$1 want_exit=$2 pattern=$3 out rc
  out=$($PYTHON scripts/check_cells.py "tests/cases/$case_file" 10 28 2>&1)
  rc=$?
  if [ "$rc" -eq "$want_exit" ] && grep -q -- "$pattern" <<<"$out"; then
    echo "PASS $case_file: exit $rc, '$pattern'"
  else
    echo "FAIL $case_file: exit $rc, wanted $want_exit and '$pattern'; output:"
    echo "$out"
    status=1
  fi
}

expect cells_good.def  0 "^PASS slvt    2 SLVT cells, 22.22%"
expect cells_slvt.def  1 "^FAIL slvt    3 SLVT cells, 33.33%"
expect cells_empty.def 1 "^FAIL cells: no logic cells"
exit $status
