#!/bin/sh
# Build and run the reference model check with Verilator 5. "run.sh seeds
# [+first=W]" runs the convergence statistics over 80 wells from well W instead.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${MODEL_WORK:-$root/build/model}
mkdir -p "$work"

if ! verilator --binary --timing -j 4 --top-module eme_model_check -Mdir "$work/obj" \
    "$root/rtl/eme_pkg.sv" "$root/tb/eme_model_pkg.sv" "$root/tests/model/eme_model_check.sv" \
    > "$work/build.log" 2>&1; then
  tail -n 30 "$work/build.log"
  exit 1
fi

# four runs at once, one for each k and one for the dye's absence
if [ "${1:-}" = seeds ]; then
  shift
  jobs=""
  for run in k=4 k=6 k=8 absence; do
    "$work/obj/Veme_model_check" +seeds=80 +$run "$@" > "$work/seeds-$run.log" 2>&1 &
    jobs="$jobs $!"
  done
  status=0
  for job in $jobs; do
    wait "$job" || status=1
  done
  for run in k=4 k=6 k=8 absence; do
    grep -v '^- ' "$work/seeds-$run.log"
  done
  exit $status
fi

status=0
"$work/obj/Veme_model_check" > "$work/check.log" 2>&1 || status=$?
cat "$work/check.log"
if [ "$status" -ne 0 ]; then
  echo "model check failed, log in $work/check.log"
  exit 1
fi

# A stream whose channel 0 sits 3 counts off the known means must be rejected.
if "$work/obj/Veme_model_check" +offset0=3 > "$work/offset.log" 2>&1; then
  echo "model check accepted a channel 0 offset of 3 counts, log in $work/offset.log"
  exit 1
fi
echo "channel 0 offset of 3 counts rejected as it should be"
