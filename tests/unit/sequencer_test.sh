#!/bin/bash
set -euo pipefail
trap 'echo "FAIL sequencer unit test (command failed: $BASH_COMMAND)"' ERR

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/sequencer_unit
lanes=${SEQUENCER_LANES:-3}
rm -rf "$build"
mkdir -p "$build/copy/rtl"
cd "$root"

# COPY WITHOUT THE WAIT RULE
cp rtl/*.sv "$build/copy/rtl/"
patch -s -d "$build/copy" -p1 < tests/cases/sequencer_write_wait_removed.patch

# BUILDS
# Each model compiles as one file, the two side by side, while a third job builds the Verilator runtime objects.
# Those do not depend on the design, so the copy links the same ones and the build stays within three threads.
flags=(--cc --exe --main --timing --top-module sequencer_tb -GLANES="$lanes" -Wno-fatal -Wno-WIDTHTRUNC
       -Wno-WIDTHEXPAND -Wno-INITIALDLY -o sequencer_tb)
make_flags=(-s -f Vsequencer_tb.mk VM_PARALLEL_BUILDS=0 OPT_FAST=-O1 OPT_GLOBAL=-O0)
runtime=(verilated.o verilated_timing.o verilated_threads.o)
for name in rtl copy; do
  rtl=rtl
  if [[ $name == copy ]]; then
    rtl=$build/copy/rtl
  fi
  verilator "${flags[@]}" -Mdir "$build/obj_$name" tests/unit/sequencer_tb.sv "$rtl/mmse_sequencer.sv" \
    "$rtl/mmse_channel_store.sv" "$rtl/mmse_weight_store.sv" "$rtl/mmse_sram_256x128.sv" tb/fakeram_256x128.sv \
    > "$build/verilate_$name.log" 2>&1 ||
    { tail -n 20 "$build/verilate_$name.log"; echo "FAIL $name bench verilation"; exit 1; }
done
pids=()
make -C "$build/obj_rtl" "${make_flags[@]}" "${runtime[@]}" > "$build/build_runtime.log" 2>&1 &
pids+=($!)
for name in rtl copy; do
  make -C "$build/obj_$name" "${make_flags[@]}" Vsequencer_tb__ALL.a > "$build/build_$name.log" 2>&1 &
  pids+=($!)
done
built=0
for pid in "${pids[@]}"; do
  wait "$pid" || built=1
done
if [[ $built -ne 0 ]]; then
  tail -n 20 "$build"/build_*.log
  echo "FAIL sequencer bench build"
  exit 1
fi
for object in "${runtime[@]}"; do
  cp "$build/obj_rtl/$object" "$build/obj_copy/$object"
done
for name in rtl copy; do
  make -C "$build/obj_$name" "${make_flags[@]}" sequencer_tb >> "$build/build_$name.log" 2>&1 ||
    { tail -n 20 "$build/build_$name.log"; echo "FAIL $name bench link"; exit 1; }
done

# RUNS
# Tail runs hold the last tones of each solve back until the newer solve's first write request has been up for a
# set number of cycles. Random runs draw every tone's latency, and the grid run keeps the lanes' fixed 149 cycles.
# Only the runs that reach a newer request during an older solve's writes are repeated on the copy, and each must
# fail there.
reaching=(
  "+run=tail_held +frames=8 +hold=1"
  "+run=tail_superseded +frames=4 +hold=1 +strobe_period=0 +strobe_wait=16"
  "+run=random_held +frames=5 +latency_min=100 +latency_max=400 +hold=1 +strobe_period=97 +strobe_wait=0 +seed=2"
)
others=(
  "+run=random +frames=6 +latency_min=2 +latency_max=60 +long_percent=10 +long_min=300 +long_max=900"\
" +strobe_period=300 +strobe_wait=200 +expect_wait=0 +seed=3"
  "+run=grid +frames=4 +expect_wait=0"
)
queue=()
for plusargs in "${reaching[@]}"; do
  queue+=("rtl $plusargs" "copy $plusargs")
done
for plusargs in "${others[@]}"; do
  queue+=("rtl $plusargs")
done

simulate() {
  local name=$1 run=$2
  shift 2
  timeout 60 "$build/obj_$name/sequencer_tb" "$@" > "$build/${name}_$run.log" 2>&1 || true
}
for job in "${queue[@]}"; do
  read -r -a words <<< "$job"
  run=${words[1]#+run=}
  simulate "${words[0]}" "$run" "${words[@]:1}" &
  while [[ $(jobs -rp | wc -l) -ge 3 ]]; do
    wait -n || true
  done
done
wait

status=0
for job in "${queue[@]}"; do
  read -r -a words <<< "$job"
  name=${words[0]}
  run=${words[1]#+run=}
  log=$build/${name}_$run.log
  grep -E "^(PASS|FAIL) sequencer_tb|^sequencer_tb .*(met an older|halves swapped)" "$log" | sed "s/^/$name: /" || true
  if [[ $name == rtl ]]; then
    if ! grep -q "^PASS sequencer_tb LANES=$lanes $run$" "$log" || grep -q "^FAIL" "$log"; then
      grep -m 6 "^FAIL" "$log" || echo "    no verdict in $log"
      status=1
    fi
  elif grep -q "^PASS sequencer_tb" "$log" || ! grep -q "^FAIL sequencer_tb LANES=$lanes $run:" "$log"; then
    echo "FAIL the bench did not fail $run on the copy without the wait rule"
    status=1
  else
    grep -m 2 "^FAIL cycle" "$log" | sed "s/^/copy: /"
  fi
done

# On the copy the swap runs must also show the consequence of the broken rule, a half swapped in with tones of two
# solves. In the superseded run the newer solve rewrites every mixed half in full before any swap, so only the
# broken rule shows there.
for run in tail_held random_held; do
  if ! grep -Eq "granted while an older solve still wrote, [1-9][0-9]* halves" "$build/copy_$run.log"; then
    echo "FAIL the copy without the wait rule swapped in no half with tones of two solves in $run"
    status=1
  fi
done

if [[ $status -ne 0 ]]; then
  echo "FAIL sequencer unit test"
  exit 1
fi
echo "PASS sequencer unit test in $SECONDS s"
