#!/bin/bash
# Carrier testbench at TAPS = 12 on a copy of the partition whose TAPS default is 12.
# The bench itself may not override parameters, so the copy is made here and the bench is told by +taps=12.
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/bench_carrier/taps12
mkdir -p "$build"
sed -E 's/(parameter[[:space:]]+int[[:space:]]+TAPS[[:space:]]*=[[:space:]]*)16\b/\112/' \
  rtl/carrier/iqp_carrier.sv > "$build/iqp_carrier.sv"
if cmp -s rtl/carrier/iqp_carrier.sv "$build/iqp_carrier.sv"; then
  echo "run_taps12: no 'parameter int TAPS = 16' in rtl/carrier/iqp_carrier.sv" >&2
  exit 1
fi

sources=(rtl/lib/*.sv)
for file in rtl/carrier/*.sv; do
  if [ "$(basename "$file")" != iqp_carrier.sv ]; then
    sources+=("$file")
  fi
done
sources+=("$build/iqp_carrier.sv" tb/models/*.sv tb/iqp_carrier_tb.sv)
verilator --binary --timing -j 4 --top-module iqp_carrier_tb -Wno-fatal -Mdir "$build/obj" "${sources[@]}" \
  > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; exit 1; }

failed=0
for test in workload ratios coefwrite saturation; do
  "$build/obj/Viqp_carrier_tb" +test=$test +taps=12 +period_ns=0.9434 > "$build/$test.log" 2>&1 || true
  if grep -qx "BENCH PASS" "$build/$test.log" && ! grep -q "BENCH FAIL" "$build/$test.log"; then
    echo "taps12 $test: pass"
  else
    echo "taps12 $test: FAIL (see $build/$test.log)"
    grep "BENCH FAIL" "$build/$test.log" | head -n 5
    failed=1
  fi
done
exit $failed
