#!/bin/bash
# -----------------------------------------------------------------------------
# run_xtalk_levels_ci.sh : extraction, agreement and merge on small layouts
# -----------------------------------------------------------------------------
# The steps of tests/run_xtalk_levels_check.sh on hand-written layouts
# (tests/cases/xtalk/levels_*), so that CI runs them without a routed
# release or sign-off's parasitics. Sign-off's SPEF is stood in for by a
# copy of the tile's own extraction. Cases, each with its exit and message:
#   1. extract_tile, agree_good: the tile extracted, and agreeing with a
#      copy of its own SPEF (exit 0);
#   2. agree_total:    one net's total and ground capacitance raised by 1 fF (exit 1);
#   3. agree_cut_cap:  one capacitance line cut, so a total is not its sum (exit 1);
#      agree_cut_res:  one resistor line cut, so a pin is apart (exit 1);
#      agree_cut_end:  one *END line cut (exit 1);
#   4. agree_garbled:  one capacitance value garbled (exit 1);
#   5. merge_good, extract_merged, annotation_good: the top merged with its
#      two tiles, extracted, and read by timing with every loaded driver
#      annotated (exit 0);
#   6. merge_no_tiles: a top without tile instances (exit 1);
#      annotation_flat, diff_unmerged: the top's own SPEF, extracted over
#      the tile abstract, given as the merged one (exit 1);
#   7. diff_good, diff_border: the level difference, in which the
#      pass-through net over the tiles gains capacitance (exit 0).
# Also refused, as on the release: a missing DEF, a setRC.tcl without V4,
# a tile instance in FN, a tile pin without a net, a garbled routing line.
# XT_CI_CASES and XT_CI_THREADS are this test's own, so that a folder or
# thread count set for the other crosstalk tests is not taken over.
set -u
CASES=${XT_CI_CASES:-build/xtalk_cases/ci}
THREADS=${XT_CI_THREADS:-2}
PYTHON=${PYTHON:-python3}
CASE_DIR=tests/cases/xtalk
status=0
passed=0
failed=0

if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/lef" ]; then
  echo "FAIL: FLOW_HOME is not set or holds no asap7 platform"
  exit 1
fi
KIT=$FLOW_HOME/platforms/asap7/lef
CELL_LEFS="$KIT/asap7_tech_1x_201209.lef $KIT/asap7sc7p5t_28_L_1x_220121a.lef"
rm -rf "$CASES"
mkdir -p "$CASES"

# The router writes no comment into a DEF and the merge reads none, so
# the cases' header comments are stripped into the output folder.
grep -v '^#' $CASE_DIR/levels_tile.def > "$CASES/tile.def"
grep -v '^#' $CASE_DIR/levels_top.def > "$CASES/top.def"
TILE_DEF=$CASES/tile.def
TOP_DEF=$CASES/top.def

# expect NAME WANT TEXT COMMAND...: the command's exit code and a line of its log
expect() {
  local name=$1 want=$2 text=$3 rc
  shift 3
  "$@" > "$CASES/$name.log" 2>&1
  rc=$?
  if [ "$rc" -eq "$want" ] && grep -q -- "$text" "$CASES/$name.log"; then
    echo "PASS $name: exit $rc, '$text'"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $rc, wanted $want with '$text'; $CASES/$name.log"
    tail -n 3 "$CASES/$name.log" | sed 's/^/  /'
    failed=$((failed + 1))
    status=1
  fi
}

# extract LEFS DEF SPEF [SETRC]
extract() {
  XTALK_LEFS="$1" XTALK_DEF=$2 XTALK_SPEF=$3 XTALK_SETRC=${4:-} \
    openroad -no_init -no_splash -threads "$THREADS" -exit scripts/xtalk/extract.tcl
}

annotate() {
  XTALK_TOP_NETLIST=$CASE_DIR/levels_top.v XTALK_TILE_NETLIST=$CASE_DIR/levels_tile.v XTALK_SPEF=$1 \
    sta -no_init -no_splash -threads "$THREADS" -exit scripts/xtalk/annotation.tcl
}

level_diff() {
  $PYTHON scripts/xtalk/level_diff.py --merged "$1" --top-spef "$CASES/top.spef" --tile-spef "$CASES/tile.spef" \
    --top-def "$TOP_DEF" --tile-def "$TILE_DEF" --out "$2"
}

agree() {
  $PYTHON scripts/xtalk/agree.py "$CASES/tile.spef" "$1"
}

# The pass-through net tx_out runs over both tiles; extracted over the
# abstract it sees no tile wiring, so the merged total must be larger.
border_change() {
  awk -F'\t' '$1 == "border" && $3 == "tx_out" { print "tx_out change", $6, "fF"; grown = ($6 > 0) }
    END { exit grown ? 0 : 1 }' "$1"
}

# -----------------------------------------------------------------------------
# Agreement
# -----------------------------------------------------------------------------

expect extract_tile 0 "^XTALK: done" extract "$CELL_LEFS" "$TILE_DEF" "$CASES/tile.spef"
expect extract_top  0 "^XTALK: done" extract "$CELL_LEFS $CASE_DIR/levels_tile.lef" "$TOP_DEF" "$CASES/top.spef"
expect extract_no_def 1 "^XTALK FAIL: DEF .* is missing" extract "$CELL_LEFS" "$CASES/no_such.def" "$CASES/no_such.spef"
grep -v -- '-via V4 ' "$FLOW_HOME/platforms/asap7/setRC.tcl" > "$CASES/setRC_no_v4.tcl"
expect extract_no_cut 1 "gives no resistance for V4" extract "$CELL_LEFS" "$TILE_DEF" "$CASES/no_cut.spef" \
  "$CASES/setRC_no_v4.tcl"

cp "$CASES/tile.spef" "$CASES/copy.spef"
expect agree_good 0 "^PASS: 5 nets agree" agree "$CASES/copy.spef"

# The first net's total and its first ground capacitance, both raised by
# 0.001 pF, so that the file stays consistent and only the total disagrees
awk 'BEGIN { state = 0 }
  state == 0 && /^\*D_NET/ { printf "%s %s %.6g\n", $1, $2, $3 + 0.001; state = 1; next }
  state == 1 && /^\*CAP/ { state = 2; print; next }
  state == 2 && NF == 3 { printf "%s %s %.6g\n", $1, $2, $3 + 0.001; state = 3; next }
  { print }' "$CASES/tile.spef" > "$CASES/total.spef"
expect agree_total 1 "1 nets out of tolerance" agree "$CASES/total.spef"

# The first ground capacitance line above 0.01 fF cut
awk 'BEGIN { state = 0 }
  /^\*CAP/ && state == 0 { state = 1; print; next }
  /^\*/ && state == 1 && !/^\*CAP/ { state = 0 }
  state == 1 && NF == 3 && $3 + 0 > 1e-5 { state = 2; next }
  { print }' "$CASES/tile.spef" > "$CASES/cut_cap.spef"
expect agree_cut_cap 1 "whose stated total is not their sum" agree "$CASES/cut_cap.spef"

# The first net's first resistor cut, which leaves its port apart
awk 'BEGIN { state = 0 }
  state == 0 && /^\*RES/ { state = 1; print; next }
  state == 1 { state = 2; next }
  { print }' "$CASES/tile.spef" > "$CASES/cut_res.spef"
expect agree_cut_res 1 "nets whose resistors do not join every pin" agree "$CASES/cut_res.spef"

awk 'BEGIN { done = 0 } !done && /^\*END/ { done = 1; next } { print }' "$CASES/tile.spef" > "$CASES/cut_end.spef"
expect agree_cut_end 1 "unparsed SPEF" agree "$CASES/cut_end.spef"

awk 'BEGIN { state = 0 }
  state == 0 && /^\*CAP/ { state = 1; print; next }
  state == 1 && NF == 3 { print $1, $2, "4.3x2e-05"; state = 2; next }
  { print }' "$CASES/tile.spef" > "$CASES/garbled.spef"
expect agree_garbled 1 "unparsed SPEF" agree "$CASES/garbled.spef"

# -----------------------------------------------------------------------------
# Merge
# -----------------------------------------------------------------------------

expect merge_good 0 "^PASS: merged" $PYTHON scripts/xtalk/merge_def.py --top "$TOP_DEF" --tile "$TILE_DEF" \
  --out "$CASES/merged.def"

# The top with its two tile instances taken out
awk '/^COMPONENTS / { print "COMPONENTS", $2 - 2, ";"; next } / sdm_tile \+ / { next } { print }' \
  "$TOP_DEF" > "$CASES/no_tiles.def"
expect merge_no_tiles 1 "holds no instance of sdm_tile" $PYTHON scripts/xtalk/merge_def.py --top "$CASES/no_tiles.def" \
  --tile "$TILE_DEF" --out "$CASES/no_tiles_merged.def"

sed 's/^\(    - u_tile0 sdm_tile + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FN ;/' "$TOP_DEF" > "$CASES/orient.def"
expect merge_orient 1 "tile u_tile0 in orientation FN" $PYTHON scripts/xtalk/merge_def.py --top "$CASES/orient.def" \
  --tile "$TILE_DEF" --out "$CASES/orient_merged.def"

sed 's/^\(    - dec_out\) ( PIN dec_out )/\1/' "$TILE_DEF" > "$CASES/pin_no_net.def"
expect merge_pin_no_net 1 "tile pin dec_out has no net inside the tile" $PYTHON scripts/xtalk/merge_def.py \
  --top "$TOP_DEF" --tile "$CASES/pin_no_net.def" --out "$CASES/pin_no_net_merged.def"

awk 'BEGIN { done = 0 } !done && /^      NEW M3 / { sub(/NEW M3 /, "NEW M3 SHIELD "); done = 1 } { print }' \
  "$TILE_DEF" > "$CASES/unparsed.def"
expect merge_unparsed 1 "routing line not understood" $PYTHON scripts/xtalk/merge_def.py --top "$TOP_DEF" \
  --tile "$CASES/unparsed.def" --out "$CASES/unparsed_merged.def"

# -----------------------------------------------------------------------------
# Merged extraction, timing's reading of it and the level difference
# -----------------------------------------------------------------------------

expect extract_merged 0 "^XTALK: done" extract "$CELL_LEFS" "$CASES/merged.def" "$CASES/merged.spef"
expect annotation_good 0 "^XTALK PASS" annotate "$CASES/merged.spef"
expect annotation_flat 1 "^XTALK FAIL: .* loaded drivers without parasitics" annotate "$CASES/top.spef"
expect diff_good 0 "^Change of total capacitance" level_diff "$CASES/merged.spef" "$CASES/diff"
expect diff_border 0 "^tx_out change" border_change "$CASES/diff.tsv"
expect diff_unmerged 1 "its layout was not merged" level_diff "$CASES/top.spef" "$CASES/diff_unmerged"

if [ "$status" -eq 0 ]; then
  echo "PASS crosstalk extraction cases, $passed of $passed"
else
  echo "FAIL crosstalk extraction cases, $failed of $((passed + failed))"
fi
exit $status
