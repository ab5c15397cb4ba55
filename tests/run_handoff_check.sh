#!/bin/bash
# -----------------------------------------------------------------------------
# run_handoff_check.sh : the hand-off SDC check on right and wrong views
# -----------------------------------------------------------------------------
# Each case times one level in func mode at SS on a given SDC and compares
# the session with the source session of 'make handoff'. The right view
# must be accepted (exit 0). Each wrong view must be refused: exit 1 with
# DIFF lines and no MISSING line. A session that cannot run is never taken
# as the expected refusal.
set -u
DIR=${HANDOFF_DIR:-build/handoff}
WORK=${HANDOFF_WORK:-build/handoff_work}
TIMER=${HANDOFF_TIMER:-sta -no_init -no_splash -threads 4 -exit}
TCLSH=${HANDOFF_TCLSH:-tclsh}
CASES=$WORK/cases
status=0

# session CASE LEVEL SDC: the hand-off session of LEVEL, func, SS on SDC
session() {
  local name=$1 level=$2 sdc=$3 folder
  folder=$CASES/$name/$level/func_SS
  mkdir -p "$folder"
  env FLAT_DIR="$WORK" HANDOFF_WORK="$WORK" \
    TILE_NETLIST="$DIR/sdm_tile.v" TILE_SPEF="$DIR/sdm_tile.spef" \
    TOP_NETLIST="$DIR/sdm_top.v" TOP_SPEF="$DIR/sdm_top.spef" \
    TILE_VIEW="$DIR/sdm_tile_ss.lib" \
    HANDOFF_LEVEL="$level" SIGNOFF_MODE=func TIMING_CORNER=SS \
    HANDOFF_CONSTRAINTS=handoff HANDOFF_SDC="$sdc" HANDOFF_REPORT="$folder/check.rpt" \
    $TIMER scripts/check_handoff_sdc.tcl > "$folder/session.log" 2>&1
}

# expect CASE LEVEL SDC EXIT: run the session, then the comparison
expect() {
  local name=$1 level=$2 sdc=$3 want=$4 out rc
  if ! session "$name" "$level" "$sdc"; then
    echo "FAIL $name: the session did not run ($CASES/$name/$level/func_SS/session.log)"
    status=1
    return
  fi
  out=$(env HANDOFF_STEP=compare HANDOFF_SOURCE_ROOT="$WORK/check/source" \
    HANDOFF_VIEW_ROOT="$CASES/$name" HANDOFF_CASES="$level:func:SS" \
    $TCLSH scripts/check_handoff_sdc.tcl 2>&1)
  rc=$?

  # A refusal must come from a difference, never from a missing report
  if [ "$want" -eq 1 ] && [ "$rc" -eq 1 ] && grep -q "^DIFF" <<<"$out" \
     && ! grep -q "^MISSING" <<<"$out"; then
    echo "PASS $name: refused, $(grep -c "^DIFF" <<<"$out") difference lines"
    grep -E "^($level|DIFF)" <<<"$out" | sed 's/^/  /'
  elif [ "$want" -eq 0 ] && [ "$rc" -eq 0 ]; then
    echo "PASS $name: accepted"
    grep -E "^$level" <<<"$out" | sed 's/^/  /'
  else
    echo "FAIL $name: exit $rc, wanted $want; output:"
    echo "$out"
    status=1
  fi
}

# One input budget moved by 10 ps
shifted=$CASES/shifted_sdc/sdm_tile_func_ss.sdc
if ! env HANDOFF_STEP=shift HANDOFF_SDC="$DIR/sdm_tile_func_ss.sdc" \
     HANDOFF_SHIFTED_SDC="$shifted" HANDOFF_SHIFT_PS=10 $TCLSH scripts/check_handoff_sdc.tcl; then
  echo "FAIL tile_shifted: no shifted copy written"
  status=1
fi

expect tile_right        sdm_tile "$DIR/sdm_tile_func_ss.sdc" 0
expect tile_ff_sdc_at_ss sdm_tile "$DIR/sdm_tile_func_ff.sdc" 1
expect tile_input_10ps   sdm_tile "$shifted"                  1
expect top_ff_sdc_at_ss  sdm_top  "$DIR/sdm_top_func_ff.sdc"  1
exit $status
