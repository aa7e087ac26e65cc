#!/usr/bin/env bash
# Equivalence of a mutant with the original RTL: mutant_proof.sh DESCRIPTION WORK RTL...
set -euo pipefail

description=$(realpath "$1")
work=$(realpath -m "$2")
shift 2
sources=()
for source in "$@"; do
  sources+=("$(realpath "$source")")
done

wall_s=${MUTANT_WALL_S:-900}
threads=${MUTANT_THREADS:-2}
project_root=$(dirname "$(dirname "$(realpath "$0")")")

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the real folder with its inputs one folder below.
rm -rf "$work"
mkdir -p "$work/in" "$work/rtl"
cd "$work"

# Mutated RTL, from the description
python3 "$project_root/tests/make_mutant.py" "$description" --out rtl > mutant.txt
cat mutant.txt
unit=$(sed -n 's/^unit //p' mutant.txt)
mutated=$(realpath rtl/*.sv)
for extra in $(sed -n 's/^with //p' mutant.txt); do
  sources+=("$extra")
done
mutant_sources=()
for source in "${sources[@]}"; do
  if [ "$(basename "$source")" = "$(basename "$mutated")" ]; then
    mutant_sources+=("$mutated")
  else
    mutant_sources+=("$source")
  fi
done

library_options=()
for library in ${MUTANT_LIBERTY:?}; do
  library_options+=(--lib "$(realpath "$library")")
done

# Original as the reference, the mutant synthesized with its register names kept and its stages as hints
gatesyn ref --top "$unit" "${library_options[@]}" --findings in/golden.findings -o in/golden.v "${sources[@]}" \
  > reference.log 2>&1 || { tail -20 reference.log; exit 1; }
gatesyn --top "$unit" "${library_options[@]}" --threads "$threads" --same-polarity --registers keep \
  --hints in/hints -o in/mutant.v "${mutant_sources[@]}" > mutant_synthesis.log 2>&1 \
  || { tail -20 mutant_synthesis.log; exit 1; }

# Job: both designs from the same reset, unreset registers powering up alike in both
{
  echo "input_paths:"
  echo "  - ['in/golden.v', 'in/golden.v.boxes']"
  echo "  - ['in/mutant.v', 'in/golden.v.boxes']"
  echo "verilog_design1_top: $unit"
  echo "verilog_design2_top: $unit"
  echo -n "liberty_files: ["
  separator=""
  for library in $MUTANT_LIBERTY; do
    echo -n "$separator'$(realpath "$library")'"
    separator=", "
  done
  echo "]"
  echo "mode: reset"
  echo "reset: {rst_n: 0}"
  echo "reset_cycles: 2"
  echo "unset_registers: coupled"
  echo "coarse_cells: true"
  echo "clock: [clk]"
  echo "hints: ['in/hints']"
  echo "threads: $threads"
  echo "budget_wall_s: $wall_s"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

# Only exit 0 is a proof; a difference, no answer or a refused input all fail.
status=0
timeout $((wall_s + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -v 'the search is at work' eqcheck.out | grep -E 'Verdict|diagnosis' | tail -8 || true
name=$(basename "$description" .mutant)
if [ "$status" -ne 0 ] || ! grep -q 'Verdict: EQUIVALENT (exit 0)' eqcheck.out; then
  echo "mutant $name: no proof (eqcheck exit $status), see $work"
  exit 1
fi
echo "mutant $name: proved equal to the original"
