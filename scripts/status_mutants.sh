#!/usr/bin/env bash
# Mutants of the STATUS logic, each applied to its own copy of the patched
# sources, must fail the runs that the patched bench changes, which the
# unmutated copy passes. The first is the RTL with the STATUS change of
# release 1.3 (eco/rtl.patch) taken out again, under the patched bench.
# Usage: status_mutants.sh SOURCE_DIR OUT_DIR TESTS_FILE
set -uo pipefail
cd "$(dirname "$0")/.."

source_dir=$1
out=$2
tests=$3
mapfile -t runs < <(grep . "$tests")
[ ${#runs[@]} -gt 0 ] || { echo "$tests names no run"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# $1 name, $2 folder of its sources
status_run() {
  python3 scripts/eco_design.py design.json "$2" "$out/$1/design.json" "$tests" || return 2
  scripts/bench_runs.sh "$out/$1/design.json" "$out/$1/bench" "${runs[@]}" > "$out/$1/runs.log"
}

mkdir -p "$out/patched"
status_run patched "$source_dir"
code=$?
[ $code -eq 0 ] || { cat "$out/patched/runs.log"; echo "the patched copy fails the changed runs"; exit 1; }
grep -h '^STATUS reads' "$out/patched/bench/"*.log | sed 's/^/patched copy: /'
echo "patched copy: ${runs[*]} passes"

mutants=$(ls tests/cases/status_mutant_*.patch 2> /dev/null)
[ -n "$mutants" ] || { echo "no mutants in tests/cases"; exit 1; }

status=0
for mutant in base $mutants; do
  name=$(basename "$mutant" .patch)
  mkdir -p "$out/$name/src"
  if [ "$mutant" = base ]; then
    cp -r "$source_dir/rtl" "$source_dir/tb" "$out/$name/src/"
    if ! patch -R -p1 -F 0 -N --no-backup-if-mismatch -d "$out/$name/src" -i "$PWD/eco/rtl.patch" > "$out/$name/patch.log" 2>&1; then
      cat "$out/$name/patch.log"
      echo "$name: eco/rtl.patch does not come out of the sources"
      status=1
      continue
    fi
  else
    cp -r "$source_dir/rtl" "$source_dir/tb" "$out/$name/src/"
    if ! patch -p1 -F 0 -N --no-backup-if-mismatch -d "$out/$name/src" -i "$PWD/$mutant" > "$out/$name/patch.log" 2>&1 \
       || grep -q 'offset\|fuzz' "$out/$name/patch.log"; then
      cat "$out/$name/patch.log"
      echo "$name: does not apply exactly"
      status=1
      continue
    fi
  fi
  status_run "$name" "$out/$name/src"
  code=$?
  case $code in
    0) echo "$name: SURVIVED, the changed runs pass"; status=1 ;;
    1) echo "$name: killed, $(grep -m 1 '^ERROR' "$out/$name/runs.log" || echo 'run failed')" ;;
    *) cat "$out/$name/runs.log"; echo "$name: does not build"; status=1 ;;
  esac
done
exit $status
