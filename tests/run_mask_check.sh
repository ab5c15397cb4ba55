#!/bin/bash
# -----------------------------------------------------------------------------
# run_mask_check.sh : the changed-mask check on right and wrong copies
# -----------------------------------------------------------------------------
# The reference against itself must pass with no changed layer. Each copy
# written by tests/mask_cases.py must pass or fail as listed below, and a
# failure must name the layer or item that it breaks. A run that does not
# end with the check's verdict line is a failure of this script. With
# MASK_NEW set, the check also runs on that GDS (the ECO's result) against
# the reference, with MASK_EXTRA as its extra layers (LAYER=NET ...).
set -u
PYTHON_EXE=${PYTHON_EXE:-python3}
REFERENCE=${MASK_REFERENCE:-build/sdm_top_sg12/final/sdm_top.gds}
TOP=${MASK_TOP:-sdm_top}
CASES=${MASK_CASES:-build/mask_cases}
status=0
mkdir -p "$CASES"

if [ ! -s "$REFERENCE" ]; then
  echo "FAIL: no $REFERENCE"
  exit 1
fi

# expect NAME WANT NEW [PATTERN...] -- [CHECK OPTIONS]: run the check on NEW;
# every PATTERN must match a line of its report
expect() {
  local name=$1 want=$2 new=$3 log rc pattern missing=0
  shift 3
  local patterns=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    patterns+=("$1")
    shift
  done
  [ $# -gt 0 ] && shift
  log=$CASES/$name.log
  local started=$(date +%s.%N)
  "$PYTHON_EXE" scripts/check_masks.py "$REFERENCE" "$new" "$TOP" "$@" > "$log" 2>&1
  rc=$?
  local seconds=$(awk -v start="$started" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')
  if ! tail -1 "$log" | grep -qE "^check_masks: (PASS|FAIL)"; then
    echo "FAIL $name: the check did not end with its verdict (exit $rc, $log)"
    tail -3 "$log" | sed 's/^/  /'
    status=1
    return
  fi
  for pattern in "${patterns[@]}"; do
    if ! grep -qE "$pattern" "$log"; then
      echo "FAIL $name: no line matches '$pattern' ($log)"
      missing=1
    fi
  done
  if [ "$want" -eq 0 ] && [ "$rc" -eq 0 ] && [ $missing -eq 0 ]; then
    printf 'PASS %s: accepted in %.1f s\n' "$name" "$seconds"
  elif [ "$want" -eq 1 ] && [ "$rc" -eq 1 ] && [ $missing -eq 0 ]; then
    printf 'PASS %s: refused in %.1f s\n' "$name" "$seconds"
  else
    echo "FAIL $name: exit $rc, wanted $want ($log)"
    status=1
  fi
  grep -E "^(changed|FAIL|cells:|top instances:)" "$log" | sed 's/^/  /'
  tail -1 "$log" | sed 's/^/  /'
}

# (a) The reference against itself
expect self 0 "$REFERENCE" "^check_masks: PASS, 0 layers changed"

# Copies with one change each
if ! "$PYTHON_EXE" tests/mask_cases.py "$REFERENCE" "$TOP" "$CASES" > "$CASES/cases.log" 2>&1; then
  echo "FAIL: the cases could not be written ($CASES/cases.log)"
  tail -3 "$CASES/cases.log"
  exit 1
fi
for case in moved m5 m2 via child sram unknown truncated; do
  if cmp -s "$REFERENCE" "$CASES/$case.gds"; then
    echo "FAIL $case: the copy equals the reference"
    status=1
  fi
done
net=$(cat "$CASES/m5_net.txt")

# (b) A standard cell moved by one site: the base layers under it differ
expect moved 1 "$CASES/moved.gds" \
  "^changed Active drawing +11/0 .*base layer" "^changed GATE +7/0 .*base layer" \
  "^top instances: .* 1 added, 1 removed"

# (c) One shape on M5: a layer above V3 with no net named for it
expect m5 1 "$CASES/m5.gds" "^changed M5 +50/0 +added +1 removed +0 .*above the allowed layers"

# (d) One shape on M2: allowed, and listed as changed
expect m2 0 "$CASES/m2.gds" "^changed M2 +20/0 +added +1 removed +0 .*allowed" "^check_masks: PASS, 1 layers changed \(M2\)"

# One via placed in the top: M1, V1 and M2 change through the instance
expect via 0 "$CASES/via.gds" "^changed M1 +19/0 .*instances \+[1-9]" "^changed V1 +21/0 .*allowed" \
  "^check_masks: PASS, 3 layers changed"

# The M5 shape with M5 named for its net, and named for another net
expect m5_named 0 "$CASES/m5.gds" "^changed M5 +50/0 .*extra layer for" -- --extra "M5=$net"
expect m5_other 1 "$CASES/m5.gds" "^changed M5 +50/0 .*shapes of other nets" -- --extra "M5=not_$net"

# An allowed layer changed inside a child cell
expect child 1 "$CASES/child.gds" "^FAIL child cell .* differs on M1 19/0"

# An SRAM moved: its cell holds no layout, so no layer shows the move
expect sram 1 "$CASES/sram.gds" "^FAIL instance of fakeregfile_128x64, a cell without shapes"

# A layer named nowhere, an unreadable file and a missing top cell
expect unknown 1 "$CASES/unknown.gds" "^FAIL unknown layer 123/0"
expect truncated 1 "$CASES/truncated.gds" "^FAIL cannot read"
TOP=no_such_top expect no_top 1 "$REFERENCE" "^FAIL .* holds no cell no_such_top"

# The ECO's result, when named
if [ -n "${MASK_NEW:-}" ]; then
  extras=()
  for entry in ${MASK_EXTRA:-}; do
    extras+=(--extra "$entry")
  done
  expect eco 0 "$MASK_NEW" "^check_masks: PASS" -- --report "$CASES/eco_changed_masks.txt" "${extras[@]}"
fi
exit $status
