#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${LANE_BUILD:-$root/build/datapath/lane_unit}
cases=${LANE_CASES:-$root/tests/cases}
mkdir -p "$build/cmac"

verilator --binary -j 4 --top-module lane_tb -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
  -Mdir "$build" -o lane_tb \
  "$root/tests/unit/lane_tb.sv" "$root/rtl/mmse_lane.sv" "$root/rtl/mmse_cmac.sv" "$root/rtl/mmse_rsqrt.sv" \
  > "$build.log" 2>&1 || { cat "$build.log"; echo "FAIL lane testbench build"; exit 1; }

verilator --binary -j 4 --top-module lane_cmac_tb -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
  -Mdir "$build/cmac" -o lane_cmac_tb \
  "$root/tests/unit/lane_cmac_tb.sv" "$root/rtl/mmse_cmac.sv" \
  > "$build.cmac.log" 2>&1 || { cat "$build.cmac.log"; echo "FAIL cmac testbench build"; exit 1; }

cd "$root"
passed=0
failed=0
run() {
  if "$@"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}
run "$build/cmac/lane_cmac_tb"
run "$build/lane_tb" +cases="$cases" +stall=0 +step=1
run "$build/lane_tb" +cases="$cases" +stall=1 +step=3 +first=1 +seed=3
if [ $failed -ne 0 ]; then
  echo "FAIL lane unit test"
else
  echo "PASS lane unit test"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
