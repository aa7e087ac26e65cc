#!/usr/bin/env bash
# Equivalence of a netlist with its RTL: equiv.sh TOP NETLIST WORK RTL...
set -euo pipefail

top=$1
netlist=$(realpath "$2")
work=$(realpath -m "$3")
shift 3
sources=()
for source in "$@"; do
  sources+=("$(realpath "$source")")
done

clocks=${EQUIV_CLOCKS:?}
wall_s=${EQUIV_WALL_S:-600}
threads=${EQUIV_THREADS:-4}
tools_dir=$(dirname "$(realpath "$0")")

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the real folder with its inputs one folder below.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# Reference
reference_options=()
for library in ${EQUIV_LIBERTY:?}; do
  reference_options+=(--lib "$(realpath "$library")")
done
for box in ${EQUIV_BLACKBOXES:-}; do
  reference_options+=(--blackbox "$box")
done
for port in ${EQUIV_REMOVED_PORTS:-}; do
  reference_options+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${reference_options[@]}" --findings in/ref.findings -o in/ref.v "${sources[@]}" \
  > reference.log 2>&1 || { tail -20 reference.log; exit 1; }

# Netlist copy without the removed ports
if [ -n "${EQUIV_REMOVED_PORTS:-}" ]; then
  strip_options=()
  for port in $EQUIV_REMOVED_PORTS; do
    strip_options+=(--port "$port")
  done
  python3 "$tools_dir/strip_ports.py" "$netlist" in/netlist.v --top "$top" "${strip_options[@]}"
else
  cp "$netlist" in/netlist.v
fi

# Job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $top"
  echo "verilog_design2_top: $top"
  echo -n "liberty_files: ["
  separator=""
  for library in $EQUIV_LIBERTY; do
    echo -n "$separator'$(realpath "$library")'"
    separator=", "
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [${clocks// /, }]"
  if [ -n "${EQUIV_CONSTANTS:-}" ]; then
    constants=""
    for constant in $EQUIV_CONSTANTS; do
      constants+="${constants:+, }${constant%%=*}: ${constant#*=}"
    done
    echo "constants: {$constants}"
  fi
  # With more than one clock the control rule has to be off, so glitches and crossings go unchecked
  # here and are left to the crossing check.
  if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "threads: $threads"
  echo "budget_wall_s: $wall_s"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

# Only exit 0 is a proof; a difference, no answer or a refused input all fail.
status=0
timeout $((wall_s + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -v 'the search is at work' eqcheck.out | tail -12 || true
if [ "$status" -ne 0 ] || ! grep -q 'Verdict: EQUIVALENT (exit 0)' eqcheck.out; then
  echo "equivalence of $top: no proof (eqcheck exit $status), see $work"
  exit 1
fi
echo "equivalence of $top: proved"
