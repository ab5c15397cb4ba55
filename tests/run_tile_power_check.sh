#!/bin/bash
# -----------------------------------------------------------------------------
# run_tile_power_check.sh : scripts/ir/tile_power.py on small report cases
# -----------------------------------------------------------------------------
# The good case (power check passed at SS, 13.582374 mW) must give its
# macro_mw line; each bad case must be refused with its own line and leave
# no output file:
#   power_failed.json  power check 'fail'
#   corner_tt.json     power taken at TT
#   no_figure.json     no power_mw figure
#   zero_power.json    power_mw of 0
#   garbled.json       not JSON
#   missing.json       no file
# A refusal counts only with exit code 1 and the expected line.
set -u
PYTHON=${PYTHON:-python3}
CASES=tests/cases/ir
OUT=${TILE_POWER_CASES:-build/ir_ss/cases}
status=0
mkdir -p "$OUT"

# expect CASE EXIT PATTERN: run the script and compare exit code and output
expect() {
  local case_file=$1 want_exit=$2 pattern=$3 out rc toml
  toml=$OUT/${case_file%.json}.toml
  rm -f "$toml"
  out=$($PYTHON scripts/ir/tile_power.py --report "$CASES/$case_file" --corner SS \
        --macro sdm_tile --out "$toml" 2>&1)
  rc=$?
  if [ "$rc" -ne "$want_exit" ] || ! grep -q -- "$pattern" <<<"$out"; then
    echo "FAIL $case_file: exit $rc, wanted $want_exit and '$pattern'; output:"
    echo "$out"
    status=1
  elif [ "$want_exit" -eq 0 ] && ! grep -q '^macro_mw.sdm_tile = 13.582374$' "$toml"; then
    echo "FAIL $case_file: $toml lacks 'macro_mw.sdm_tile = 13.582374'"
    status=1
  elif [ "$want_exit" -ne 0 ] && [ -e "$toml" ]; then
    echo "FAIL $case_file: refused, but $toml was written"
    status=1
  else
    echo "PASS $case_file: exit $rc, '$pattern'"
  fi
}

expect good_ss.json      0 "^tile_power: sdm_tile 13.582374 mW at SS"
expect power_failed.json 1 "^tile_power: FAIL the power check .* is 'fail', not pass"
expect corner_tt.json    1 "^tile_power: FAIL the power of .* is at corner TT, not SS"
expect no_figure.json    1 "^tile_power: FAIL .* has no positive power_mw figure (None)"
expect zero_power.json   1 "^tile_power: FAIL .* has no positive power_mw figure (0.0)"
expect garbled.json      1 "^tile_power: FAIL .* is not readable JSON"
expect missing.json      1 "^tile_power: FAIL no report"
exit $status
