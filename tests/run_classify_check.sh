#!/bin/bash
# -----------------------------------------------------------------------------
# run_classify_check.sh : the cell classification on release 1.3 and bad copies
# -----------------------------------------------------------------------------
# Release 1.3's final database must be classified whole (exit 0). Two
# copies with one foreign cell each must be refused, with the cell named
# and what it lacks: a cell under no known prefix on a register's data
# net (no stage, no cause), and an unconnected cell under the hold
# prefix (no stage, no class). A run that ends without the classifier's
# own summary is never taken as a refusal.
set -u
LEVEL=${CLASSIFY_LEVEL:-build/sdm_top_sg12}
FINAL=${CLASSIFY_FINAL_DB:-build/sdm_top_sg12_eco2/final/sdm_top.odb}
CASES=${CLASSIFY_CASES:-build/r2_measure/classify_cases}
PNR=${PNR:-laypnr -threads 4 -no_splash -exit}
status=0
mkdir -p "$CASES"

if [ ! -s "$FINAL" ]; then
  echo "FAIL: no $FINAL"
  exit 1
fi

# make_case NAME CELL JOIN: a copy of the final database with CELL added
make_case() {
  local name=$1 cell=$2 join=$3
  rm -f "$CASES/$name.odb"
  CASE_FROM=$FINAL CASE_TO=$CASES/$name.odb CASE_CELL=$cell CASE_JOIN=$join \
    $PNR tests/classify_case.tcl > "$CASES/$name.case.log" 2>&1
  if [ ! -s "$CASES/$name.odb" ]; then
    echo "FAIL $name: no copy written ($CASES/$name.case.log)"
    status=1
  fi
}

# expect NAME DB WANT [CELL LACKS]: classify DB; a refusal must name CELL
# with LACKS (such as "no stage, cause")
expect() {
  local name=$1 db=$2 want=$3 cell=${4:-} lacks=${5:-} log rc
  log=$CASES/$name.log
  rm -rf "$CASES/$name"
  CLASSIFY_DIR=$LEVEL CLASSIFY_FINAL=$db CLASSIFY_OUT=$CASES/$name \
    $PNR scripts/r2/classify_cells.tcl > "$log" 2>&1
  rc=$?
  if ! grep -q "^Added cells, stage x cause" "$log"; then
    echo "FAIL $name: the classification did not finish (exit $rc, $log)"
    status=1
  elif [ "$want" -eq 0 ] && [ "$rc" -eq 0 ] && grep -q "^classify: .* added cells classified" "$log"; then
    echo "PASS $name: $(grep '^classify: .* added cells classified' "$log" | sed 's/^classify: //')"
  elif [ "$want" -eq 1 ] && [ "$rc" -ne 0 ] && grep -q "^FAIL $cell (.*): $lacks;" "$log"; then
    echo "PASS $name: refused"
    grep "^FAIL" "$log" | sed 's/^/  /'
  else
    echo "FAIL $name: exit $rc, wanted $want${cell:+ naming $cell with '$lacks'}; $log"
    grep -E "^(FAIL|classify:)" "$log" | head -5 | sed 's/^/  /'
    status=1
  fi
}

make_case unknown_name r2_unknown_cell0 1
make_case floating_hold hold999999 0

expect release_1_3    "$FINAL"                   0
expect unknown_name   "$CASES/unknown_name.odb"  1 r2_unknown_cell0 "no stage, cause"
expect floating_hold  "$CASES/floating_hold.odb" 1 hold999999       "no stage, class"
exit $status
