#!/bin/bash
# Builds the testbench of a design file and runs the runs given, or else every run that the file lists.
set -euo pipefail
cd "$(dirname "$0")/.."

design=$1
build=$2
shift 2

field() {
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(eval(sys.argv[2]))' "$design" "$1"
}

top=$(field 'd["bench"]["top"]')
period=$(field 'd["clocks"][0]["period_ns"]')
read -r -a sources <<< "$(field '" ".join(d["files"] + d["bench"]["files"])')"

mkdir -p "$build"
verilator --binary --timing -j "${THREADS:-4}" -Wno-fatal --top-module "$top" -Mdir "$build/obj" \
  tb/models/*.sv "${sources[@]}" > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; exit 1; }

if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(field '"\n".join(d["bench"]["plusargs"])')
fi

failed=0
for run in "${runs[@]}"; do
  log="$build/$(echo "$run" | tr -d '+' | tr ' =' '_-').log"
  # shellcheck disable=SC2086
  "$build/obj/V$top" $run +period_ns="$period" > "$log" 2>&1 || true
  if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "$top $run: pass"
  else
    echo "$top $run: FAIL (see $log)"
    grep "BENCH FAIL" "$log" | head -n 3
    failed=1
  fi
done
exit $failed
