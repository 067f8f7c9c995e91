#!/usr/bin/env bash
# Every run of the patched bench with the STATUS checker bound in, then the
# time run of a copy whose ready drops while a later clear holds pops, which
# the checker must fail and the status run alone does not.
# Usage: status_check.sh SOURCE_DIR OUT_DIR
set -uo pipefail
cd "$(dirname "$0")/.."

source_dir=$1
out=$2
checker=tests/cases/review_status_check.sv
gap=tests/cases/review_status_gap.patch
rm -rf "$out"
mkdir -p "$out/patched" "$out/gap"

# $1 folder of the sources, $2 folder of the run
checked_design() {
  python3 scripts/eco_design.py design.json "$1" "$2/design.json" eco/bench_tests.txt > /dev/null || return 2
  python3 - "$2/design.json" "$checker" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
design["bench"]["files"].insert(0, sys.argv[2])
json.dump(design, open(sys.argv[1], "w"), indent=1)
PY
}

checked_design "$source_dir" "$out/patched" || exit 2
scripts/bench_runs.sh "$out/patched/design.json" "$out/patched/bench" | tee "$out/patched/runs.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || { echo 'STATUS CHECK FAIL'; exit 1; }
grep -h '^REVIEW STATUS' "$out/patched/bench/test=status.log" "$out/patched/bench/test=time.log"

cp -r "$source_dir/rtl" "$source_dir/tb" "$out/gap/"
patch -p1 -F 0 -N --no-backup-if-mismatch -d "$out/gap" -i "$PWD/$gap" > "$out/gap/patch.log" 2>&1 \
  || { cat "$out/gap/patch.log"; echo "$gap does not apply"; exit 2; }
checked_design "$out/gap" "$out/gap" || exit 2
if scripts/bench_runs.sh "$out/gap/design.json" "$out/gap/bench" +test=time > "$out/gap/runs.log"; then
  echo "the checker passed the copy whose ready drops in a later clear"
  echo 'STATUS CHECK FAIL'
  exit 1
fi
grep -q 'ready 0, reference 1' "$out/gap/bench/test=time.log" \
  || { tail -n 20 "$out/gap/bench/test=time.log"; echo "the gap copy failed for another reason"; echo 'STATUS CHECK FAIL'; exit 1; }
echo "the checker fails the copy whose ready drops in a later clear"
echo 'STATUS CHECK PASS'
