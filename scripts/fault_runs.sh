#!/usr/bin/env bash
# Fault runs: each case must fail on a copy of the sources with its fault put
# back by tests/cases/unmended_NAME.patch, and every run must then pass on
# the sources themselves.
# Usage: fault_runs.sh SOURCE_DIR DESIGN_JSON OUT_DIR RUN...
# Each RUN is "NAME PLUSARGS...", where NAME names the patch, or is "none"
# for a run that is made on the sources only.
set -uo pipefail
cd "$(dirname "$0")/.."

source_dir=$1
design=$2
out=$3
shift 3
[ $# -gt 0 ] || { echo "no run given"; exit 1; }
[ -f "$design" ] || { echo "$design is missing"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
status=0

# $1 name; the plusargs of its runs, one a line
runs_of() {
  printf '%s\n' "${all_runs[@]}" | awk -v name="$1" '$1 == name { $1 = ""; sub(/^ +/, ""); print }'
}
all_runs=("$@")

# Copies with one fault put back, each built once and run on its own case
for name in $(printf '%s\n' "$@" | awk '$1 != "none" { print $1 }' | sort -u); do
  patch_file=tests/cases/unmended_$name.patch
  copy=$out/unmended_$name
  mkdir -p "$copy/src"
  cp -r "$source_dir/rtl" "$source_dir/tb" "$copy/src/"
  if ! patch -p1 -F 0 -N --no-backup-if-mismatch -d "$copy/src" -i "$PWD/$patch_file" > "$copy/patch.log" 2>&1 \
     || grep -q 'offset\|fuzz' "$copy/patch.log"; then
    cat "$copy/patch.log"
    echo "unmended $name: $patch_file does not apply exactly"
    status=1
    continue
  fi
  python3 scripts/eco_design.py design.json "$copy/src" "$copy/design.json" eco/bench_tests.txt \
    || { echo "unmended $name: no design file"; status=1; continue; }

  mapfile -t runs < <(runs_of "$name")
  scripts/bench_runs.sh "$copy/design.json" "$copy/bench" "${runs[@]}" > "$copy/runs.log"
  code=$?
  failed=$(grep -c '^FAIL ' "$copy/runs.log")
  if [ $code -ne 1 ] || [ "$failed" -ne ${#runs[@]} ]; then
    cat "$copy/runs.log"
    echo "unmended $name: $failed of ${#runs[@]} runs fail (exit $code), all must"
    status=1
    continue
  fi
  for run in "${runs[@]}"; do
    log=$copy/bench/$(echo "$run" | sed 's/^+//; s/ +/,/g').log
    echo "unmended $name: FAIL $run: $(grep -m 1 '^ERROR' "$log" || echo 'no ERROR line')"
  done
done

# The sources
mapfile -t runs < <(printf '%s\n' "$@" | sed 's/^[^ ]* *//')
scripts/bench_runs.sh "$design" "$out/sources" "${runs[@]}" | tee "$out/sources.log"
code=${PIPESTATUS[0]}
passed=$(grep -c '^PASS ' "$out/sources.log")
if [ $code -ne 0 ] || [ "$passed" -ne ${#runs[@]} ]; then
  echo "sources: $passed of ${#runs[@]} runs pass (exit $code), all must"
  status=1
fi

[ $status -eq 0 ] && echo "fault runs: every case fails with its fault and passes on the sources"
exit $status
