#!/bin/sh
# -----------------------------------------------------------------------------
# prove.sh : eqcheck proof of a netlist against its RTL
# -----------------------------------------------------------------------------
# Settings come from the environment, as flow/equiv.mk exports them. Only
# eqcheck's exit 0 passes; every other end is a failure.
set -eu

# Settings
top=$EQUIV_TOP
netlist=$EQUIV_NETLIST
work=$EQUIV_WORK
files=$EQUIV_FILES
libs=$EQUIV_LIBS
clocks=$EQUIV_CLOCKS
threads=$EQUIV_THREADS
wall=$EQUIV_WALL_S
stages=${EQUIV_STAGES:-}
blackboxes=${EQUIV_BLACKBOXES:-}
held=${EQUIV_HOLD:-}
removed_ports=${EQUIV_REMOVE_PORTS:-}
here=$(pwd)

# Mode replace, as gatesyn's reference notes give it: the proof matches
# registers itself. A register-by-register job (strict or paired) stopped
# as inconclusive, since it pairs no flop of the netlist with the
# reference's word registers by name.
mode=${EQUIV_MODE:-replace}

# Real folder
# eqcheck refuses a path through a symbolic link.
case $work in
  /*) ;;
  *) echo "prove.sh: $work is not an absolute path" >&2; exit 5 ;;
esac
if [ "$(readlink -f "$work")" != "$work" ]; then
  echo "prove.sh: $work passes through a symbolic link" >&2
  exit 5
fi

# Inputs one folder below the job
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
if [ -n "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
fi

# Scan outputs leave the netlist copy, as they leave the reference
ref_options=""
for port in $removed_ports; do
  python3 "$here/tools/equiv/remove_port.py" "$work/in/net.v" "$top" "$port"
  ref_options="$ref_options --remove-port $port"
done

# Reference of the RTL
for lib in $libs; do
  ref_options="$ref_options --lib $lib"
done
for box in $blackboxes; do
  ref_options="$ref_options --blackbox $box"
done
# shellcheck disable=SC2086
gatesyn ref --threads "$threads" --top "$top" $ref_options \
  -o "$work/in/ref.v" --findings "$work/in/ref.found" $files

# Unknown values in the RTL
# The netlist must agree whatever an x of the reference holds (golden_x:
# free), the stronger claim. A level whose proof needs an x to be a don't
# care sets EQUIV_GOLDEN_X=dont_care with its reason in flow/equiv.mk.
golden_x=${EQUIV_GOLDEN_X:-free}
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found"; then
  echo "prove.sh: the reference holds unknown values (golden_x: $golden_x):"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found"
fi

# Lists for the job
quote_list() {
  list=""
  for item in "$@"; do
    list="$list${list:+, }'$item'"
  done
  printf '[%s]' "$list"
}
# shellcheck disable=SC2086
lib_list=$(quote_list $libs)
# shellcheck disable=SC2086
clock_list=$(quote_list $clocks)

# Job file
job=$work/job.yaml
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $lib_list"
  echo "mode: $mode"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $clock_list"
  if [ -n "$stages" ]; then
    echo "hints: ['in/stages']"
  fi
  if [ -n "$held" ]; then
    constants=""
    for pair in $held; do
      constants="$constants${constants:+, }${pair%%=*}: ${pair#*=}"
    done
    echo "constants: {$constants}"
  fi
  # Several clocks: glitches and crossings are left to the crossing checks
  set -- $clocks
  if [ $# -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$job"

# Proof
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep 'Verdict:' eqcheck.out | tail -n 1 || tail -n 5 eqcheck.out
echo "$status" > exit_code
exit "$status"
