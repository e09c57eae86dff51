#!/bin/bash
set -euo pipefail
trap 'echo "FAIL rsqrt unit test (command failed: $BASH_COMMAND)"' ERR

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/rsqrt
mkdir -p "$build"
cd "$root"

# EXPECTED RESULTS
python3 model/rsqrt.py accuracy
python3 model/rsqrt.py expected "$build/expected.hex"
test "$(wc -l < "$build/expected.hex")" -eq 262144

# BUILD PER LANE COUNT
# The three builds run side by side with one job each, to stay within four threads and under 20 s.
lanes_list=${RSQRT_LANES:-3 4 5}
pids=()
for lanes in $lanes_list; do
  rm -rf "$build/obj_lanes$lanes"
  verilator --binary --timing -Wno-fatal -GLANES="$lanes" --top-module rsqrt_tb -j 1 \
    -Mdir "$build/obj_lanes$lanes" -o rsqrt_tb rtl/mmse_rsqrt.sv tests/unit/rsqrt_tb.sv \
    > "$build/build_lanes$lanes.log" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# SIMULATION
status=0
for lanes in $lanes_list; do
  "$build/obj_lanes$lanes/rsqrt_tb" +expected="$build/expected.hex" | tee "$build/sim_lanes$lanes.log" || true
  if ! grep -q "^PASS rsqrt_tb LANES=$lanes" "$build/sim_lanes$lanes.log"; then
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "FAIL rsqrt unit test"
  exit 1
fi
echo "PASS rsqrt unit test"
