#!/bin/bash
# -----------------------------------------------------------------------------
# run_abstract_check.sh : the drop-in abstract check on small LEF cases
# -----------------------------------------------------------------------------
# The reference against itself must pass. A pin moved by 0.096 um and a
# pin left out must each fail with a DIFF line that names that pin alone,
# and a file with no macro must be refused before any comparison. A crash
# or a usage error is not taken as the expected failure: the exit code
# must be 1 and the output must hold the expected lines.
set -u
TCLSH=${TCLSH:-tclsh}
CASES=tests/cases
status=0

# expect CANDIDATE EXIT PATTERN DIFFS: compare with the reference case
expect() {
  local candidate=$1 want_exit=$2 pattern=$3 want_diffs=$4 out rc diffs
  out=$($TCLSH scripts/check_abstract.tcl "$CASES/abstract_reference.lef" "$CASES/$candidate" 2>&1)
  rc=$?
  diffs=$(grep -c "^DIFF" <<<"$out")
  if [ "$rc" -eq "$want_exit" ] && grep -q -- "$pattern" <<<"$out" && [ "$diffs" -eq "$want_diffs" ]; then
    echo "PASS $candidate: exit $rc, $diffs DIFF lines, '$pattern'"
  else
    echo "FAIL $candidate: exit $rc with $diffs DIFF lines, wanted $want_exit with $want_diffs and '$pattern'; output:"
    echo "$out"
    status=1
  fi
}

expect abstract_reference.lef   0 "^PASS abstract: .* byte for byte (4 pins)" 0
expect abstract_pin_moved.lef   1 "^DIFF pin sdm_tile/sym_in\[0\]: .*18.672 53.06 18.696 53.46.*18.768 53.06 18.792 53.46" 1
expect abstract_pin_missing.lef 1 "^DIFF pin sdm_tile/llr_out\[0\]: missing from" 1
expect abstract_no_macro.lef    1 "^FAIL abstract: .*abstract_no_macro.lef holds no MACRO" 0
exit $status
