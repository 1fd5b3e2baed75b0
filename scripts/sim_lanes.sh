#!/usr/bin/env bash
# Top-level bench at one LANES value

set -euo pipefail

lanes=${1:?usage: scripts/sim_lanes.sh LANES [RUN...], with CASES=DIR for another case folder and SOURCES=DIR for another copy of rtl/ and tests/}
shift
case "$lanes" in
  2|3|4) ;;
  *) echo "LANES must be 2, 3 or 4" >&2; exit 2 ;;
esac

# Take rtl/, tests/bench/ and tests/models/ from SOURCES when it is set, and build there
src=
if [ -n "${SOURCES:-}" ]; then
  src=$(cd "$SOURCES" && pwd)/
fi

cd "$(dirname "$0")/.."
work=${src}build/sim-lanes/lanes$lanes
mkdir -p "$work"

# Every run of the bench, and the three cases that the run cases combines
runs=(
  "+test=workload"
  "+test=nearfield"
  "+test=random"
  "+test=backpressure +seed=1"
  "+test=fill"
  "+test=reset_compute +seed=1"
  "+test=reset_register +seed=1"
  "+test=registers"
  "+test=malformed"
  "+test=requant"
  "+test=bigcell"
  "+test=backpressure +seed=2"
  "+test=clash"
  "+test=samepixel"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Copy the SRAM models with writes that replace the word
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
for ram in fakeram_256x128 fakeram_256x64; do
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$kit/$ram.v" > "$work/$ram.v"
  if grep -q 'mem\[addr_in\] <= wd_in;' "$work/$ram.v"; then :; else
    echo "could not remove the write OR from $ram.v" >&2
    exit 1
  fi
done

# Copy the bench with the LANES override
bench=${src}tests/bench/bevp_tb.sv
if [ "$lanes" != 4 ]; then
  sed "s/^  bevp dut (/  bevp #(.LANES($lanes)) dut (/" "$bench" > "$work/bevp_tb.sv"
  if ! grep -q "bevp #(.LANES($lanes)) dut (" "$work/bevp_tb.sv"; then
    echo "could not set LANES in the bench copy" >&2
    exit 1
  fi
  bench=$work/bevp_tb.sv
fi

echo "building the bench at LANES = $lanes in $work"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --build-jobs 3 --top-module bevp_tb -Mdir "$work/obj" -o bench \
  "${src}tests/models/ICGx2_ASAP7_75t_L.sv" "$work/fakeram_256x128.v" "$work/fakeram_256x64.v" \
  "${src}"rtl/*.sv "${src}tests/bench/bevp_tb_pkg.sv" "$bench" > "$work/build.log" 2>&1 || {
    grep -E '^%Error' "$work/build.log" | head -20
    echo "build failed, see $work/build.log"
    exit 1
  }

# Run each entry with the clock period last
extra=()
if [ -n "${CASES:-}" ]; then
  extra=("+cases=$CASES")
elif [ -n "$src" ] && [ -d "${src}tests/cases" ]; then
  extra=("+cases=${src}tests/cases")
fi

passed=0
failed=0
start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$work/$name.log"
  # shellcheck disable=SC2086
  if timeout 300 "$work/obj/bench" $run "${extra[@]}" +period_ns=0.938 > "$log" 2>&1; then
    status=0
  else
    status=$?
  fi

  # Pass a run on its last line before the simulator's own report
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] &&
     ! grep -qE 'BENCH FAIL|^%Error|Assertion failed|^\[[0-9]+\] %Error' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-32s %s\n' "$name" "$verdict"
  grep '^FIGURE' "$log" | sed 's/^/    /' || true
  if [ $verdict = FAIL ]; then
    grep -E '^ERROR|BENCH FAIL|%Error' "$log" | head -5 | sed 's/^/    /' || true
  fi
done
end=$(date +%s.%N)

seconds=$(awk -v start="$start" -v end="$end" 'BEGIN { printf "%.1f", end - start }')
echo "LANES = $lanes, $seconds s of runs"
echo "sim_lanes: $passed passed, $failed failed"
[ $failed -eq 0 ]
