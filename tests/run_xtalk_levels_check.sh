#!/bin/bash
# -----------------------------------------------------------------------------
# run_xtalk_levels_check.sh : extraction, agreement and merge on their cases
# -----------------------------------------------------------------------------
# Runs the crosstalk analysis's extraction, agreement, merge, annotation
# and level difference on release 1.4 (sdm_top_sg12_r2 with sdm_tile_sg12),
# then on cases cut from those inputs:
#   0. extract_no_def, extract_no_cut: a missing DEF, a setRC.tcl without V4 (exit 1);
#   1. agree_good:       the tile's extraction against sign-off's (exit 0);
#   2. agree_total:      one net's total and ground capacitance raised by 1 fF (exit 1);
#   3. agree_cut_cap:    one capacitance line cut, so a total is not its sum (exit 1);
#   4. agree_cut_res:    one resistor line cut, so a pin is apart (exit 1);
#   5. agree_cut_end:    one *END line cut (exit 1);
#   6. agree_garbled:    one capacitance value garbled (exit 1);
#   7. merge_good:       the top and tile layouts (exit 0);
#   8. merge_no_tiles:   a top without tile instances (exit 1);
#   9. merge_orient:     one tile instance in orientation FN (exit 1);
#  10. merge_pin_no_net: a tile pin taken off its net (exit 1);
#  11. merge_unparsed:   a routing line garbled (exit 1);
#  12. annotation_good:  timing reads the merged SPEF, every driver annotated (exit 0);
#  13. annotation_flat:  the top's own SPEF given as the merged one (exit 1);
#  14. diff_good:        the level difference (exit 0);
#  15. diff_unmerged:    the top's own SPEF given as the merged one (exit 1).
set -u
TOP=${XT_TOP:-sdm_top_sg12_r2}
TILE=${XT_TILE:-sdm_tile_sg12}
CASES=${XT_CASES:-build/xtalk_cases}
THREADS=${XT_THREADS:-4}
KIT=$FLOW_HOME/platforms/asap7/lef
CELL_LEFS="$KIT/asap7_tech_1x_201209.lef $KIT/asap7sc7p5t_28_L_1x_220121a.lef $KIT/asap7sc7p5t_28_R_1x_220121a.lef"
CELL_LEFS="$CELL_LEFS $KIT/asap7sc7p5t_28_SL_1x_220121a.lef $KIT/asap7sc7p5t_28_SRAM_1x_220121a.lef"
TOP_DEF=build/$TOP/final/sdm_top.def
TILE_DEF=build/$TILE/final/sdm_tile.def
TILE_SIGNOFF=build/signoff/$TILE/parasitics/SS.spef
TOP_SIGNOFF=build/signoff/$TOP/parasitics/SS.spef
status=0
mkdir -p "$CASES"

for file in "$TOP_DEF" "$TILE_DEF" "$TILE_SIGNOFF" "$TOP_SIGNOFF" build/$TOP/final/sdm_top.v build/$TILE/final/sdm_tile.v; do
  if [ ! -s "$file" ]; then
    echo "FAIL: no $file"
    exit 1
  fi
done

# expect NAME WANT TEXT COMMAND...: the command's exit code and a line of its log
expect() {
  local name=$1 want=$2 text=$3 rc
  shift 3
  "$@" > "$CASES/$name.log" 2>&1
  rc=$?
  if [ "$rc" -eq "$want" ] && grep -q -- "$text" "$CASES/$name.log"; then
    echo "PASS $name: exit $rc, '$text'"
  else
    echo "FAIL $name: exit $rc, wanted $want with '$text'; $CASES/$name.log"
    tail -n 3 "$CASES/$name.log" | sed 's/^/  /'
    status=1
  fi
}

# extract LEFS DEF SPEF [SETRC]
extract() {
  XTALK_LEFS="$1" XTALK_DEF=$2 XTALK_SPEF=$3 XTALK_SETRC=${4:-} \
    openroad -no_init -no_splash -threads "$THREADS" -exit scripts/xtalk/extract.tcl
}

annotate() {
  XTALK_TOP_NETLIST=build/$TOP/final/sdm_top.v XTALK_TILE_NETLIST=build/$TILE/final/sdm_tile.v XTALK_SPEF=$1 \
    sta -no_init -no_splash -threads "$THREADS" -exit scripts/xtalk/annotation.tcl
}

level_diff() {
  python3 scripts/xtalk/level_diff.py --merged "$1" --top-spef "$CASES/top.spef" --tile-spef "$CASES/tile.spef" \
    --top-def "$TOP_DEF" --tile-def "$TILE_DEF" --out "$2"
}

# -----------------------------------------------------------------------------
# Agreement
# -----------------------------------------------------------------------------

expect extract_tile 0 "^XTALK: done" extract "$CELL_LEFS" "$TILE_DEF" "$CASES/tile.spef"
expect extract_top  0 "^XTALK: done" extract "$CELL_LEFS $KIT/fakeregfile_128x64.lef build/$TILE/views/sdm_tile.lef" \
  "$TOP_DEF" "$CASES/top.spef"
expect extract_no_def 1 "^XTALK FAIL: DEF .* is missing" extract "$CELL_LEFS" "$CASES/no_such.def" "$CASES/no_such.spef"
grep -v -- '-via V4 ' "$FLOW_HOME/platforms/asap7/setRC.tcl" > "$CASES/setRC_no_v4.tcl"
expect extract_no_cut 1 "gives no resistance for V4" extract "$CELL_LEFS" "$TILE_DEF" "$CASES/no_cut.spef" \
  "$CASES/setRC_no_v4.tcl"
expect agree_good 0 "^PASS: .* nets agree" python3 scripts/xtalk/agree.py "$CASES/tile.spef" "$TILE_SIGNOFF"

# The first net's total and its first ground capacitance, both raised by
# 0.001 pF, so that the file stays consistent and only the total disagrees
awk 'BEGIN { state = 0 }
  state == 0 && /^\*D_NET/ { printf "%s %s %.6g\n", $1, $2, $3 + 0.001; state = 1; next }
  state == 1 && /^\*CAP/ { state = 2; print; next }
  state == 2 && NF == 3 { printf "%s %s %.6g\n", $1, $2, $3 + 0.001; state = 3; next }
  { print }' "$TILE_SIGNOFF" > "$CASES/total.spef"
expect agree_total 1 "1 nets out of tolerance" python3 scripts/xtalk/agree.py "$CASES/tile.spef" "$CASES/total.spef"

# The first ground capacitance line above 0.01 fF cut
awk 'BEGIN { state = 0 }
  /^\*CAP/ && state == 0 { state = 1; print; next }
  /^\*/ && state == 1 && !/^\*CAP/ { state = 0 }
  state == 1 && NF == 3 && $3 + 0 > 1e-5 { state = 2; next }
  { print }' "$TILE_SIGNOFF" > "$CASES/cut_cap.spef"
expect agree_cut_cap 1 "whose stated total is not their sum" python3 scripts/xtalk/agree.py "$CASES/tile.spef" "$CASES/cut_cap.spef"

# The first net's first resistor cut, which leaves a pin apart
awk 'BEGIN { state = 0 }
  state == 0 && /^\*RES/ { state = 1; print; next }
  state == 1 { state = 2; next }
  { print }' "$TILE_SIGNOFF" > "$CASES/cut_res.spef"
expect agree_cut_res 1 "nets whose resistors do not join every pin" python3 scripts/xtalk/agree.py "$CASES/tile.spef" \
  "$CASES/cut_res.spef"

awk 'BEGIN { done = 0 } !done && /^\*END/ { done = 1; next } { print }' "$TILE_SIGNOFF" > "$CASES/cut_end.spef"
expect agree_cut_end 1 "unparsed SPEF" python3 scripts/xtalk/agree.py "$CASES/tile.spef" "$CASES/cut_end.spef"

awk 'BEGIN { state = 0 }
  state == 0 && /^\*CAP/ { state = 1; print; next }
  state == 1 && NF == 3 { print $1, $2, "4.3x2e-05"; state = 2; next }
  { print }' "$TILE_SIGNOFF" > "$CASES/garbled.spef"
expect agree_garbled 1 "unparsed SPEF" python3 scripts/xtalk/agree.py "$CASES/tile.spef" "$CASES/garbled.spef"

# -----------------------------------------------------------------------------
# Merge
# -----------------------------------------------------------------------------

expect merge_good 0 "^PASS: merged" python3 scripts/xtalk/merge_def.py --top "$TOP_DEF" --tile "$TILE_DEF" \
  --out "$CASES/merged.def"

expect merge_no_tiles 1 "holds no instance of sdm_tile" python3 scripts/xtalk/merge_def.py --top "$TILE_DEF" \
  --tile "$TILE_DEF" --out "$CASES/no_tiles.def"

sed 's/^\(    - u_tile0 sdm_tile + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FN ;/' "$TOP_DEF" > "$CASES/orient.def"
expect merge_orient 1 "tile u_tile0 in orientation FN" python3 scripts/xtalk/merge_def.py --top "$CASES/orient.def" \
  --tile "$TILE_DEF" --out "$CASES/orient_merged.def"

sed 's/^\(    - dec_out\[0\]\) ( PIN dec_out\[0\] )/\1/' "$TILE_DEF" > "$CASES/pin_no_net.def"
expect merge_pin_no_net 1 "tile pin dec_out\[0\] has no net inside the tile" python3 scripts/xtalk/merge_def.py \
  --top "$TOP_DEF" --tile "$CASES/pin_no_net.def" --out "$CASES/pin_no_net_merged.def"

awk 'BEGIN { done = 0 } !done && /^      NEW M3 / { sub(/NEW M3 /, "NEW M3 SHIELD "); done = 1 } { print }' \
  "$TILE_DEF" > "$CASES/unparsed.def"
expect merge_unparsed 1 "routing line not understood" python3 scripts/xtalk/merge_def.py --top "$TOP_DEF" \
  --tile "$CASES/unparsed.def" --out "$CASES/unparsed_merged.def"

# -----------------------------------------------------------------------------
# Merged extraction, timing's reading of it and the level difference
# -----------------------------------------------------------------------------

expect extract_merged 0 "^XTALK: done" extract "$CELL_LEFS $KIT/fakeregfile_128x64.lef" "$CASES/merged.def" \
  "$CASES/merged.spef"
expect annotation_good 0 "^XTALK PASS" annotate "$CASES/merged.spef"
expect annotation_flat 1 "^XTALK FAIL" annotate "$CASES/top.spef"
expect diff_good 0 "^Change of total capacitance" level_diff "$CASES/merged.spef" "$CASES/diff"
expect diff_unmerged 1 "its layout was not merged" level_diff "$CASES/top.spef" "$CASES/diff_unmerged"
exit $status
