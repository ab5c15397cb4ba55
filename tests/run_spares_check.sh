#!/bin/bash
# -----------------------------------------------------------------------------
# run_spares_check.sh : the spare check on the final DEF and wrong copies
# -----------------------------------------------------------------------------
# The final DEF must be accepted (exit 0). Each wrong copy must be refused
# by the item that it breaks: exit 1 with that item's FAIL line. A run
# that ends without the check's own summary is never taken as a refusal.
set -u
LEVEL=${SPARES_LEVEL:-sdm_top_sg12}
BUILD=build/$LEVEL
DEF=${SPARES_DEF:-$BUILD/final/sdm_top.def}
PLAN=${SPARES_PLAN:-$BUILD/reports/spares_plan.txt}
PNR=${PNR:-laypnr -threads 4 -no_splash -exit}
CASES=$BUILD/spares_cases
status=0
mkdir -p "$CASES"

for file in "$DEF" "$PLAN"; do
  if [ ! -s "$file" ]; then
    echo "FAIL: no $file"
    exit 1
  fi
done

# expect CASE DEF EXIT ITEM: run the check; a refusal must name ITEM
expect() {
  local name=$1 def=$2 want=$3 item=$4 log rc
  log=$CASES/$name.log
  CHECK_LEVEL=$LEVEL CHECK_DEF=$def CHECK_PLAN=$PLAN $PNR scripts/check_spares.tcl > "$log" 2>&1
  rc=$?
  if ! grep -q "^check_spares: .* items failed" "$log"; then
    echo "FAIL $name: the check did not finish (exit $rc, $log)"
    status=1
  elif [ "$want" -eq 0 ] && [ "$rc" -eq 0 ]; then
    echo "PASS $name: accepted"
  elif [ "$want" -eq 1 ] && [ "$rc" -ne 0 ] && grep -q "^FAIL $item " "$log"; then
    echo "PASS $name: refused"
    grep "^FAIL" "$log" | sed 's/^/  /'
  else
    echo "FAIL $name: exit $rc, wanted $want with $item; $log"
    grep -E "^(PASS|FAIL)" "$log" | sed 's/^/  /'
    status=1
  fi
}

# The first gate of the plan's first group, and that group
first_gate=$(awk '$1 == "gate" { print $2; exit }' "$PLAN")
first_group=$(awk '$1 == "gate" { print $4; exit }' "$PLAN")
last_gate=$(awk '$1 == "gate" { gate = $2 } END { print gate }' "$PLAN")
last_group=$(awk '$1 == "gate" { group = $4 } END { print group }' "$PLAN")
if [ -z "$first_gate" ] || [ -z "$last_gate" ]; then
  echo "FAIL: no gate in $PLAN"
  exit 1
fi

# One spare removed, with its pins on the tie net
sed -e "/^    - $first_gate /d" -e "s/( $first_gate [A-Za-z0-9]* ) //g" "$DEF" > "$CASES/missing.def"

# One spare moved 20 um east of its place
awk -v name="$last_gate" '
  $1 == "-" && $2 == name && match($0, /\( [0-9]+ [0-9]+ \)/) {
    split(substr($0, RSTART + 2, RLENGTH - 4), xy, " ")
    $0 = substr($0, 1, RSTART - 1) "( " xy[1] + 20000 " " xy[2] " )" substr($0, RSTART + RLENGTH)
  }
  { print }' "$DEF" > "$CASES/moved.def"

# One spare's output joined to its group's tie net
sed -e "s/^\(    - spare_${last_group}_tie0_net ( spare_${last_group}_tie0 L )\)/\1 ( $last_gate Y )/" \
  "$DEF" > "$CASES/loaded.def"

for case in missing moved loaded; do
  if cmp -s "$DEF" "$CASES/$case.def"; then
    echo "FAIL $case: the copy equals the final DEF"
    status=1
  fi
done

expect final   "$DEF"                0 none
expect missing "$CASES/missing.def"  1 present
expect moved   "$CASES/moved.def"    1 in_group_box
expect loaded  "$CASES/loaded.def"   1 outputs_open
exit $status
