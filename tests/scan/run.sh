#!/bin/bash
# Scan shift through every chain of the partition and the top. Arguments go to scan_shift.py (--self-test, --checkpoint).
set -uo pipefail
cd "$(dirname "$0")/../.."

failed=0
for level in iqp_carrier iqp_top; do
  extra=()
  if [ "$level" = iqp_top ]; then
    extra=(--partition-checkpoint "${PARTITION_CHECKPOINT:-6_final.odb}")
  fi
  python3 tests/scan/scan_shift.py "$level" "$@" "${extra[@]}" || failed=1
done
exit $failed
