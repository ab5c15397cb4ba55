#!/bin/bash
# -----------------------------------------------------------------------------
# run_spare_clearance_check.sh : the spare-pin clearance check on its cases
# -----------------------------------------------------------------------------
# Runs scripts/r2/spare_pin_clearance.tcl on a routed top's whole spare
# list, then on four cases cut from it:
#   1. clear_gate:   one gate whose pins the whole run found clear (exit 0);
#   2. crossed_gate: one gate with another net's wiring over a pin (exit 1);
#   3. missing:      a spare name that the database lacks (exit 1);
#   4. unparsed:     a list line with a field missing (exit 1).
# The whole run's own verdict is printed, not judged: it is the figure.
set -u
DB=${CLEAR_DB:-build/sdm_top_sg12_r2/final/sdm_top.odb}
SPARES=${CLEAR_SPARES:-build/sdm_top_sg12_r2/reports/spares.txt}
CASES=${CLEAR_CASES:-build/r2_measure/clearance_cases}
PNR=${PNR:-laypnr -threads 1 -no_splash -exit}
status=0
mkdir -p "$CASES"

for file in "$DB" "$SPARES"; do
  if [ ! -s "$file" ]; then
    echo "FAIL: no $file"
    exit 1
  fi
done

# run NAME LIST: the check on one list, its log in CASES/NAME.log
run() {
  CLEAR_DB=$DB CLEAR_SPARES=$2 CLEAR_OUT=$CASES/$1.txt $PNR scripts/r2/spare_pin_clearance.tcl > "$CASES/$1.log" 2>&1
}

# expect NAME WANT TEXT LIST
expect() {
  local name=$1 want=$2 text=$3 list=$4 rc
  run "$name" "$list"
  rc=$?
  if [ "$rc" -eq "$want" ] && grep -q "$text" "$CASES/$name.log"; then
    echo "PASS $name: exit $rc, '$text'"
  else
    echo "FAIL $name: exit $rc, wanted $want with '$text'; $CASES/$name.log"
    tail -3 "$CASES/$name.log" | sed 's/^/  /'
    status=1
  fi
}

# The whole list: its report names the gates for the cases
run whole "$SPARES"
grep -E "^(spare pins|PASS|FAIL)" "$CASES/whole.log" | sed 's/^/whole: /'
if ! grep -q "^spare pins:" "$CASES/whole.log"; then
  echo "FAIL whole: no summary line"
  exit 1
fi

# Gates by the sum of their pins' foreign shapes (column 4)
awk '!/^#/ { sum[$2] += $4 } END { for (g in sum) print g, sum[g] }' "$CASES/whole.txt" | sort > "$CASES/gates.txt"
clear_gate=$(awk '$2 == 0 { print $1; exit }' "$CASES/gates.txt")
crossed_gate=$(awk '$2 > 0 { print $1; exit }' "$CASES/gates.txt")
if [ -z "$clear_gate" ] || [ -z "$crossed_gate" ]; then
  echo "FAIL: the whole run gave no clear gate ('$clear_gate') or no crossed gate ('$crossed_gate')"
  exit 1
fi
grep -E "^$clear_gate " "$SPARES" > "$CASES/clear_gate.list"
grep -E "^$crossed_gate " "$SPARES" > "$CASES/crossed_gate.list"
echo "spare_r2_nowhere_0 NAND2x1_ASAP7_75t_L 1.0 1.0 ahb_0" > "$CASES/missing.list"
grep -E "^$clear_gate " "$SPARES" | awk '{ print $1, $2, $3, $4 }' > "$CASES/unparsed.list"

expect clear_gate   0 "^PASS every free spare pin"        "$CASES/clear_gate.list"
expect crossed_gate 1 "^FAIL .* have other nets' wiring"  "$CASES/crossed_gate.list"
expect missing      1 "spare_r2_nowhere_0 is not in"      "$CASES/missing.list"
expect unparsed     1 "unparsed line"                     "$CASES/unparsed.list"
exit $status
