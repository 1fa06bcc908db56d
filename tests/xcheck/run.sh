#!/bin/sh
# Four-state simulation (Icarus Verilog) of iqp_carrier and iqp_top; fails on any unknown control output after reset.
# Usage: tests/xcheck/run.sh [RTL_DIR]; output in $XCHECK_BUILD (default build/xcheck).
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd) || exit 1
out=${XCHECK_BUILD:-$root/build/xcheck}
mkdir -p "$out" || exit 1
status=0

check() {
  name=$1
  shift
  rm -f "$out/$name.vvp" "$out/$name.log"
  if ! iverilog -g2012 -o "$out/$name.vvp" -s "xcheck_$name" "$@" > "$out/$name.build.log" 2>&1; then
    cat "$out/$name.build.log"
    echo "XCHECK FAIL $name: build failed"
    status=1
    return
  fi
  timeout 600 vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
  grep "^XCHECK" "$out/$name.log"
  if ! grep -q "^XCHECK PASS" "$out/$name.log" || grep -q "^XCHECK FAIL" "$out/$name.log"; then
    echo "XCHECK FAIL $name: see $out/$name.log"
    status=1
  fi
}

cd "$root" || exit 1
check carrier "$rtl"/lib/*.sv "$rtl"/carrier/*.sv tb/models/*.sv tests/xcheck/xcheck_carrier.sv
check top "$rtl"/lib/*.sv "$rtl"/carrier/*.sv "$rtl"/top/*.sv tb/models/*.sv tests/xcheck/xcheck_top.sv
exit $status
