#!/bin/bash
# -----------------------------------------------------------------------------
# run_glitch_check.sh : the crosstalk glitch check on its cases
# -----------------------------------------------------------------------------
# Runs scripts/xtalk/glitch.py at SS on a hand-made SPEF
# (tests/cases/glitch_case.spef) and its timing table, then on cases made
# from them:
#   1. good:            net 'victim' held by BUFx2, 0.2 fF to a switching
#                       net and 3 fF to a net held at 1 by case analysis
#                       (exit 0);
#   2. planted:         the switching coupling raised 40 times (exit 1,
#                       'victim' over its margin);
#   3. quiet_switching: the held net made switching, so that its 3 fF
#                       counts (exit 1, 'victim' over its margin);
#   4. missing_net:     a SPEF net with loads left out of the table (exit 1);
#   5. unparsed:        a table line with a field cut (exit 1);
#   6. missing_file:    a SPEF that does not exist (exit 1);
#   7. no_class_row:    a margin table without the data class's row (exit 1).
set -u
MARGINS=${GLITCH_MARGINS:-scripts/xtalk/margins.tsv}
CASES=${GLITCH_CASES:-build/xtalk/glitch_cases}
SPEF_GOOD=tests/cases/glitch_case.spef
NETS_GOOD=tests/cases/glitch_case_nets.tsv
LIB_DIR=$FLOW_HOME/platforms/asap7/lib/NLDM
status=0
mkdir -p "$CASES"

for file in "$MARGINS" "$SPEF_GOOD" "$NETS_GOOD" "$LIB_DIR/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"; do
  if [ ! -s "$file" ]; then
    echo "FAIL: no $file"
    exit 1
  fi
done

# The planted SPEF: the victim's coupling to the switching net, 40 times
python3 - "$SPEF_GOOD" "$CASES/planted.spef" <<'EOF'
import sys
sys.path.insert(0, "scripts/xtalk")
import spef
pair = {("victim", "aggressor"), ("aggressor", "victim")}
spef.write_scaled(spef.parse(sys.argv[1]), sys.argv[2], lambda victim, aggressor: 40.0 if (victim, aggressor) in pair else 1.0)
EOF

# Tables and margins cut from the good ones
sed 's/^quiet\(\t.*\t\)const1\t/quiet\1switching\t/' "$NETS_GOOD" > "$CASES/quiet_switching.tsv"
grep -v '^aggressor	' "$NETS_GOOD" > "$CASES/missing_net.tsv"
awk -F'\t' 'BEGIN { OFS = "\t" } $1 == "victim" { NF = 9 } { print }' "$NETS_GOOD" > "$CASES/unparsed.tsv"
grep -v -P '^SS\tdata\tclass_min\t' "$MARGINS" > "$CASES/no_class_row.tsv"

# check NAME SPEF NETS MARGINS: one run, its output in CASES/NAME.log
check() {
  python3 scripts/xtalk/glitch.py --spef "$2" --nets "$3" --margins "$4" --corner SS \
    --liberty "$LIB_DIR/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz" \
    --liberty "$LIB_DIR/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" \
    --periods clk_core=833.333 --require clock,data,scan_enable,scan_in \
    --out "$CASES/$1" > "$CASES/$1.log" 2>&1
}

# over NAME: true when the net 'victim' exceeds its margin in NAME's table
over() {
  awk -F'\t' '$1 == "victim" && $5 > 1.0 { found = 1 } END { exit !found }' "$CASES/$1.tsv" 2> /dev/null
}

# expect NAME WANT TEXT SPEF NETS MARGINS [over]
expect() {
  local name=$1 want=$2 text=$3 rc victim=0
  check "$name" "$4" "$5" "$6"
  rc=$?
  if [ "${7:-}" = over ] && ! over "$name"; then
    victim=1
  fi
  if [ "$rc" -eq "$want" ] && grep -q "$text" "$CASES/$name.log" && [ $victim -eq 0 ]; then
    echo "PASS $name: exit $rc, '$text'"
  else
    echo "FAIL $name: exit $rc, wanted $want with '$text' ${7:+and 'victim' over its margin}; $CASES/$name.log"
    tail -3 "$CASES/$name.log" | sed 's/^/  /'
    status=1
  fi
}

expect good            0 "^glitch check: PASS"              "$SPEF_GOOD"          "$NETS_GOOD"                "$MARGINS"
expect planted         1 "^glitch check: FAIL: "            "$CASES/planted.spef" "$NETS_GOOD"                "$MARGINS" over
expect quiet_switching 1 "^glitch check: FAIL: "            "$SPEF_GOOD"          "$CASES/quiet_switching.tsv" "$MARGINS" over
expect missing_net     1 "SPEF nets with loads are not in the dump, first aggressor" \
                                                             "$SPEF_GOOD"          "$CASES/missing_net.tsv"    "$MARGINS"
expect unparsed        1 "unparsed line"                     "$SPEF_GOOD"          "$CASES/unparsed.tsv"       "$MARGINS"
expect missing_file    1 "missing file $CASES/none.spef"     "$CASES/none.spef"    "$NETS_GOOD"                "$MARGINS"
expect no_class_row    1 "no class_min row for class data"   "$SPEF_GOOD"          "$NETS_GOOD"                "$CASES/no_class_row.tsv"
exit $status
