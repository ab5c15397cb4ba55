#!/bin/bash
# -----------------------------------------------------------------------------
# run_power_groups_check.sh : power by group on release 1.3 and bad copies
# -----------------------------------------------------------------------------
# Release 1.3's classification and sign-off power table must give groups
# that add up to sign-off's figures (exit 0). Two bad copies must be
# refused: a power table with one instance that the classification lacks,
# and a limits file whose SRAM addition is 1 mW short, so that the groups
# miss sign-off's power_mw by 6 mW.
set -u
CELLS=${POWER_CELLS:-build/r2_measure/rel13}
POWER=${POWER_FOLDER:-build/r2_measure/signoff_rel13/power}
LIMITS=${POWER_LIMITS:-signoff/sdm_top_sg12_eco2.limits.toml}
TILE_REPORT=${POWER_TILE_REPORT:-build/signoff/sdm_tile_sg12/report.json}
CASES=${POWER_CASES:-build/r2_measure/power_cases}
PYTHON=${PYTHON:-python3}
status=0
mkdir -p "$CASES"

for file in "$CELLS/cells_all.tsv" "$CELLS/added_cells.tsv" "$POWER/instances.tsv" \
            "$POWER/../report.json" "$LIMITS" "$TILE_REPORT"; do
  if [ ! -s "$file" ]; then
    echo "FAIL: no $file"
    exit 1
  fi
done

# expect NAME WANT TEXT POWER_FOLDER LIMITS: a refusal must print TEXT
expect() {
  local name=$1 want=$2 text=$3 power=$4 limits=$5 log rc
  log=$CASES/$name.log
  $PYTHON scripts/r2/power_groups.py --cells "$CELLS" --power "$power" --report "$POWER/../report.json" \
    --limits "$limits" --macro-report sdm_tile="$TILE_REPORT" --out "$CASES/$name.txt" > "$log" 2>&1
  rc=$?
  if [ "$want" -eq 0 ] && [ "$rc" -eq 0 ] && grep -q "^power_groups: groups add to" "$log"; then
    echo "PASS $name: $(grep '^power_groups: groups add to' "$log" | sed 's/^power_groups: //')"
  elif [ "$want" -eq 1 ] && [ "$rc" -eq 1 ] && grep -q "$text" "$log"; then
    echo "PASS $name: refused"
    grep -E "FAIL" "$log" | head -4 | sed 's/^/  /'
  else
    echo "FAIL $name: exit $rc, wanted $want with '$text'; $log"
    tail -3 "$log" | sed 's/^/  /'
    status=1
  fi
}

# One instance more in the power table
mkdir -p "$CASES/extra_instance"
{ cat "$POWER/instances.tsv"; printf 'r2_unknown_cell0\tBUFx2_ASAP7_75t_L\t1e-06\t1e-06\t0.0\t2e-06\n'; } \
  > "$CASES/extra_instance/instances.tsv"

# The SRAM addition at 2.0 mW in place of 3.0 mW
sed 's/^macro_mw\.fakeregfile_128x64 = 3\.0 /macro_mw.fakeregfile_128x64 = 2.0 /' "$LIMITS" > "$CASES/short_sram.toml"
if cmp -s "$LIMITS" "$CASES/short_sram.toml"; then
  echo "FAIL short_sram: the copy equals $LIMITS"
  status=1
fi

expect release_1_3    0 ""                                 "$POWER"                 "$LIMITS"
expect extra_instance 1 "r2_unknown_cell0.*not in the classification" "$CASES/extra_instance" "$LIMITS"
expect short_sram     1 "FAIL power_mw "                   "$POWER"                 "$CASES/short_sram.toml"
exit $status
