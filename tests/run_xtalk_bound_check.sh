#!/bin/bash
# -----------------------------------------------------------------------------
# run_xtalk_bound_check.sh : the crosstalk delay bound on its cases
# -----------------------------------------------------------------------------
# A small design (tests/cases/xtalk/bound_case.v) runs through the bound as
# an analysis does: unrefined sets, pass 0, refinement from pass 0's driver
# table, pass 1, in func at SS and FF. Pass 1's exit decides:
#   1. good:  a 0.2 fF coupling between a data net and an aggressor passes
#             at both corners (exit 0);
#   2. data:  a 40 fF coupling planted on the data path fails setup (exit 1);
#   3. clock: a 40 fF coupling planted on the capture clock branch, with an
#             aggressor of the other, asynchronous clock, fails hold (exit 1).
# A case that cannot run (exit 2) fails the test.
set -u
CASES=${XT_CASES:-build/xtalk_cases/bound}
CASE_DIR=tests/cases/xtalk
TIMER=${XT_TIMER:-sta -no_init -no_splash -threads 2 -exit}
PYTHON=${PYTHON:-python3}
status=0
rm -rf "$CASES"
mkdir -p "$CASES"

# bound CASE CORNER: pass 0, refinement and pass 1; prints pass 1's exit
bound() {
  local case=$1 corner=$2 work=$CASES/$1
  mkdir -p "$work"
  $PYTHON $CASE_DIR/make_spef.py "$case" "$work/case.spef" || return 2
  (cd scripts/xtalk && $PYTHON refine.py --spef "$OLDPWD/$work/case.spef" --late "$OLDPWD/$work/late0.spef" \
     --early "$OLDPWD/$work/early0.spef" --summary "$OLDPWD/$work/sets0.txt") > /dev/null || return 2
  session "$work/pass0_$corner" "$work/late0.spef" "$work/early0.spef" "$corner"
  [ $? -ge 2 ] && return 2
  (cd scripts/xtalk && $PYTHON refine.py --spef "$OLDPWD/$work/case.spef" \
     --drivers "$OLDPWD/$work/pass0_$corner/drivers.tsv" --sdc "$OLDPWD/$work/pass0_$corner/effective.sdc" \
     --late "$OLDPWD/$work/late1_$corner.spef" --early "$OLDPWD/$work/early1_$corner.spef" \
     --dropped "$OLDPWD/$work/dropped_$corner.tsv.gz" --mode func --summary "$OLDPWD/$work/sets1_$corner.txt") > /dev/null || return 2
  session "$work/pass1_$corner" "$work/late1_$corner.spef" "$work/early1_$corner.spef" "$corner"
}

# session WORK LATE EARLY CORNER
session() {
  XT_SCOPE=tile SIGNOFF_MODE=func XT_CORNER=$4 XT_WORK=$1 XT_LATE=$2 XT_EARLY=$3 \
    TILE_NETLIST=$CASE_DIR/bound_case.v TILE_SDC=$CASE_DIR/bound_case.sdc \
    $TIMER scripts/xtalk/bound.tcl > "$1.log" 2>&1
}

# expect CASE CORNER WANT TEXT
expect() {
  local case=$1 corner=$2 want=$3 text=$4 rc report
  bound "$case" "$corner"
  rc=$?
  report=$(ls "$CASES/$case/pass1_$corner"/bound.rpt* 2>/dev/null | head -1)
  if [ "$rc" -eq "$want" ] && [ -n "$report" ] && grep -q -- "$text" "$report"; then
    echo "PASS $case $corner: exit $rc, '$text'"
  else
    echo "FAIL $case $corner: exit $rc, wanted $want with '$text' (${report:-no report})"
    status=1
  fi
  grep -E "^figure (setup|hold)_worst_slack" "${report:-/dev/null}" | sed "s/^/  $case $corner: /"
}

expect good SS 0 "^PASS"
expect good FF 0 "^PASS"
expect data SS 1 "^FAIL setup"
expect clock FF 1 "^FAIL hold"

if [ "$status" -eq 0 ]; then
  echo "PASS crosstalk bound cases"
else
  echo "FAIL crosstalk bound cases"
fi
exit $status
