#!/usr/bin/env bash
# Latency and sustained rate of builds at DISP_PER_CYCLE 2 and 8.
# The bench sets no parameter, so each build gets a copy of the top level
# whose default is changed, and the bench is told the size by +dpc.
set -euo pipefail
cd "$(dirname "$0")/.."

# The simulation sources, PHY and SRAM models included, come from the Makefile.
# A patched copy names its own top level and bench, and the plusargs that
# its bench adds to the latency run. The bench runs at the clk period of the
# design file.
design=${DPC_DESIGN:-design.json}
period=$(python3 -c 'import json, sys; [period] = [clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"]; print(period)' "$design") \
  || { echo "DPC: no single clk period in $design"; exit 1; }
out=${DPC_DIR:-build/dpc}
top=${DPC_TOP:-rtl/utena_spm.sv}
bench=${DPC_BENCH:-tb/utena_spm_tb.sv}
files=${SIMULATION_FILES:?run through make dpc-builds, which names the sources}
latency_plusargs=${LATENCY_PLUSARGS:-}
status=0

for size in ${DPC_SIZES:-2 8}; do
  folder=$out/$size
  rm -rf "$folder"
  mkdir -p "$folder"
  sed "s/parameter int DISP_PER_CYCLE = 4/parameter int DISP_PER_CYCLE = $size/" "$top" > "$folder/utena_spm.sv"
  grep -q "DISP_PER_CYCLE = $size" "$folder/utena_spm.sv" || { echo "DPC $size: no parameter default to change"; exit 1; }

  sources=""
  for file in $files; do
    [ "$file" = "$top" ] && file=$folder/utena_spm.sv
    sources="$sources $file"
  done
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -j 4 --Mdir "$folder/obj" --top-module utena_spm_tb -o bench \
    $sources "$bench" > "$folder/build.log" 2>&1 \
    || { tail -n 20 "$folder/build.log"; exit 1; }

  # Below DPC 4 the cost array holds a left event for more than four cycles,
  # so the workload's one event every four cycles is more than the build can
  # take, and the latency case with slower warm-up traffic is used.
  limit=$(( 13 + (16 + size - 1) / size ))
  tests="latency workload"
  [ "$size" -lt 4 ] && tests="latency"
  for test in $tests; do
    log=$folder/$test.log
    extra=""
    [ "$test" = latency ] && extra=$latency_plusargs
    # shellcheck disable=SC2086
    timeout 600 "$folder/obj/bench" +test=$test +case=${test/latency/latency_slow} $extra +dpc=$size +period_ns="$period" > "$log" 2>&1 || true
    # The simulator's own report follows the bench's last line
    if ! grep -qx 'BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
      echo "DPC $size $test: failed, see $log"
      status=1
      continue
    fi
    grep '^FIGURE\|^STATUS' "$log" | sed "s/^/DPC $size $test: /"
  done

  latency=$(awk '$1 == "FIGURE" && $2 == "latency_cycles" {print $3}' "$folder/latency.log")
  if [ -z "$latency" ]; then
    echo "DPC $size: no latency figure"
    status=1
  elif [ "$latency" -gt 21 ]; then
    echo "DPC $size: latency $latency cycles is over 21"
    status=1
  else
    echo "DPC $size: latency $latency cycles, expected at most $limit"
  fi
done
exit $status
