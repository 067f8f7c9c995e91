#!/usr/bin/env bash
# Builds the bench of a design file in Verilator and runs each of its runs.
# Usage: bench_runs.sh DESIGN_JSON OUT_DIR [PLUSARGS ...]; with no plusargs,
# the design file's own list is run. Exit 1 when a run fails, 2 when the
# bench does not build.
set -uo pipefail
cd "$(dirname "$0")/.."

design=$1
out=$2
shift 2
[ -f "$design" ] || { echo "$design is missing"; exit 2; }

# The PHY stub gives way to the PHY model, and the kit's clock gate to its
# function, as in the project's other simulations.
read -r -a sources < <(python3 - "$design" <<'PY'
import json, os, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]["files"]
cells = os.path.join(os.path.dirname(bench[-1]), "cells", "ICGx1_ASAP7_75t_L.sv")
rtl = [name for name in design["files"] if os.path.basename(name) != "slink_phy.sv"]
print(" ".join(bench[:-1] + [cells, "views/fakeram7_256x256_model.sv", "views/slink_phy_model.sv"] + rtl + bench[-1:]))
PY
)
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

if [ $# -eq 0 ]; then
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
else
  runs=("$@")
fi

rm -rf "$out"
mkdir -p "$out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -j 4 --Mdir "$out/obj" --top-module "$top" -o bench "${sources[@]}" > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; echo "the bench does not build"; exit 2; }

status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$out/$name.log
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/bench" $run +period_ns="$period" > "$log" 2>&1
  code=$?
  if [ $code -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name (exit $code), see $log"
    grep -m 3 '^ERROR' "$log"
    status=1
  fi
done
exit $status
