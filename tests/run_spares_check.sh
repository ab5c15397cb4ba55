#!/bin/bash
# -----------------------------------------------------------------------------
# run_spares_check.sh : the spare check on the final DEF and wrong copies
# -----------------------------------------------------------------------------
# The final DEF must be accepted (exit 0). Each wrong copy must be refused
# by the item that it breaks: exit 1 with that item's FAIL line. A run
# that ends without the check's own summary is never taken as a refusal.
#
# After an ECO, SPARES_USED names its list of used gates. Every case then
# runs with that list, and three more lists must be refused: one with a
# used gate left out, one that adds a gate still on its tie, and one that
# adds a tie cell. The spare list written from the DEF must show the same
# used gates. SPARES_CASES names the folder of the cases.
set -u
LEVEL=${SPARES_LEVEL:-sdm_top_sg12}
BUILD=build/$LEVEL
DEF=${SPARES_DEF:-$BUILD/final/sdm_top.def}
PLAN=${SPARES_PLAN:-$BUILD/reports/spares_plan.txt}
USED=${SPARES_USED:-}
PNR=${PNR:-laypnr -threads 4 -no_splash -exit}
CASES=${SPARES_CASES:-$BUILD/spares_cases}
status=0
mkdir -p "$CASES"

for file in "$DEF" "$PLAN" $USED; do
  if [ ! -s "$file" ]; then
    echo "FAIL: no $file"
    exit 1
  fi
done

# expect CASE DEF EXIT ITEM [USED]: run the check, with the used list
# USED if given; a refusal must name ITEM
expect() {
  local name=$1 def=$2 want=$3 item=$4 used=${5:-$USED} log rc
  log=$CASES/$name.log
  CHECK_LEVEL=$LEVEL CHECK_DEF=$def CHECK_PLAN=$PLAN CHECK_USED=$used \
    $PNR scripts/check_spares.tcl > "$log" 2>&1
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

# The used list
if [ -z "$USED" ]; then
  exit $status
fi
first_used=$(awk '$1 == "used" { print $2; exit }' "$USED")
free_gate=$(awk 'NR == FNR { if ($1 == "used") used[$2] = 1; next }
                 $1 == "gate" && !($2 in used) { print $2, $3, $4; exit }' "$USED" "$PLAN")
first_tie=$(awk '$1 == "tie" { print $2, $3, $4; exit }' "$PLAN")
if [ -z "$first_used" ] || [ -z "$free_gate" ] || [ -z "$first_tie" ]; then
  echo "FAIL: no used gate in $USED, or no free gate or tie in $PLAN"
  exit 1
fi

# A used gate left out; a gate still on its tie added; a tie cell added
awk -v name="$first_used" '!($1 == "used" && $2 == name)' "$USED" > "$CASES/used_left_out.txt"
{ cat "$USED"; echo "used $free_gate"; } > "$CASES/used_tied.txt"
{ cat "$USED"; echo "used $first_tie"; } > "$CASES/used_tie_cell.txt"

expect used_left_out "$DEF" 1 outputs_open "$CASES/used_left_out.txt"
expect used_tied     "$DEF" 1 used_inputs  "$CASES/used_tied.txt"
expect used_tie_cell "$DEF" 1 used_list    "$CASES/used_tie_cell.txt"

# The spare list from the DEF shows the listed gates as used, no other
log=$CASES/spare_list.log
SPARES_LEVEL=$LEVEL SPARES_DEF=$DEF SPARES_PLAN=$PLAN SPARES_LIST=$CASES/spare_list.txt \
  $PNR scripts/spare_list.tcl > "$log" 2>&1
rc=$?
listed=$(awk '$1 == "used" { print $2 }' "$USED" | sort)
shown=$(awk '$1 == "gate" && $7 == "used" { print $3 }' "$CASES/spare_list.txt" 2>/dev/null | sort)
if [ $rc -ne 0 ] || ! grep -q "^spare_list: " "$log"; then
  echo "FAIL spare_list: the list was not written (exit $rc, $log)"
  status=1
elif [ "$listed" != "$shown" ]; then
  echo "FAIL spare_list: used gates differ from $USED: listed [$(echo $listed)] shown [$(echo $shown)]"
  status=1
else
  echo "PASS spare_list: $(grep '^spare_list: ' "$log" | sed 's/^spare_list: //')"
  grep -E "^count" "$CASES/spare_list.txt" | sed 's/^/  /'
fi
exit $status
