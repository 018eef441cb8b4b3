#!/usr/bin/env bash
# Runs one system or top case, or top_bench, with its coverage data in BUILD/data
set -uo pipefail

build=$1
limit=$2
case=$3
name=$(basename "$case" .case)
log=$build/logs/$name.log
start=$SECONDS

if [ "$case" = top_bench ]; then
  binary=$build/top/top_bench
  arguments=()
  cd "$build/top" || exit 1
else
  stage=$(awk '$1 == "stage" { print $2 }' "$case")
  binary=$build/$stage/bergamot_tb
  arguments=("$case")
  # as in run_cases.sh, a case with "initial zero" starts from all flops at zero
  [ "$(awk '$1 == "initial" { print $2 }' "$case")" = zero ] || arguments+=(+verilator+rand+reset+2 +verilator+seed+7)
fi

# The bench writes its data in final, so a crash or a time-out leaves none
status=0
COVERAGE_FILE=$build/data/$name.dat timeout "$limit" "$binary" "${arguments[@]}" > "$log" 2>&1 || status=$?
[ $status -eq 124 ] && echo "time-out after $limit s" >> "$log"

if grep -q "^PASS $name" "$log" && [ $status -eq 0 ]; then verdict=PASS; else verdict="FAIL (exit $status)"; fi
[ -s "$build/data/$name.dat" ] || verdict="$verdict, no coverage data"
printf '%s %s (%d s)\n' "$name" "$verdict" $((SECONDS - start))
