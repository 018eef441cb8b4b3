#!/usr/bin/env bash
# Runs top-level testbench cases and ends with "N passed, M failed"
set -uo pipefail

build=$1
shift
logs=$build/logs
mkdir -p "$logs"
limit=${CASE_TIMEOUT:-300}
passed=0
failed=0
unexpected=0

# Cases that fail for a reason written in the known-failures file still run.
# Their failure is reported but does not fail the run, and a known case that
# passes fails the run so that the file stays true.
known_file=${KNOWN_CASES:-$(dirname "$0")/cases/known_failures.txt}
declare -A known
if [ -f "$known_file" ]; then
  while read -r name reason; do
    case "$name" in ''|'#'*) continue ;; esac
    known[$name]=$reason
  done < "$known_file"
fi

# run_binary BINARY CASE LOG: exit code of the testbench, 124 on time-out. A case
# with "initial zero" starts from all flops at zero, as the device leaves them.
run_binary() {
  if [ ! -x "$1" ]; then
    echo "testbench $1 not built" > "$3"
    return 127
  fi
  local values=(+verilator+rand+reset+2 +verilator+seed+7)
  [ "$(awk '$1 == "initial" { print $2 }' "$2")" = zero ] && values=()
  timeout "$limit" "$1" "$2" "${values[@]}" > "$3" 2>&1
}

for case in "$@"; do
  name=$(basename "$case" .case)
  stage=$(awk '$1 == "stage" { print $2 }' "$case")
  plant=$(awk '$1 == "plant" { print $2 }' "$case")
  binary=$build/$stage/bergamot_tb
  log=$logs/$name.log
  start=$SECONDS

  if [ -z "$plant" ]; then
    run_binary "$binary" "$case" "$log"
    status=$?
    if [ $status -eq 0 ] && grep -q "^PASS $name " "$log"; then
      verdict=PASS
    else
      verdict=FAIL
      [ $status -eq 124 ] && echo "time-out after $limit s" >> "$log"
    fi
  else
    # A planted fault must fail the comparison on a case that passes without it.
    run_binary "$binary" "$case" "$log.clean"
    clean=$?
    run_binary "$build/${stage}_$plant/bergamot_tb" "$case" "$log"
    planted=$?
    if [ $clean -ne 0 ]; then
      verdict=FAIL
      echo "the case fails without the planted fault, so the plant proves nothing" >> "$log"
    elif [ $planted -eq 1 ] && grep -q "FAIL raw words\|FAIL event words" "$log"; then
      verdict=PASS
      echo "planted fault $plant caught" >> "$log"
    else
      verdict=FAIL
      echo "planted fault $plant not caught (exit $planted)" >> "$log"
    fi
  fi

  if [ $verdict = PASS ]; then
    passed=$((passed + 1))
    if [ -n "${known[$name]+set}" ]; then
      unexpected=$((unexpected + 1))
      echo "    now passes, take it off $known_file"
    fi
  else
    failed=$((failed + 1))
    sed 's/^/    /' "$log" | tail -40
    if [ -n "${known[$name]+set}" ]; then
      verdict="KNOWN FAIL"
      echo "    known failure: ${known[$name]}"
    else
      unexpected=$((unexpected + 1))
    fi
  fi
  printf '%s %s (%d s)\n' "$verdict" "$name" $((SECONDS - start))
done

echo "$passed passed, $failed failed"
[ $unexpected -eq 0 ] && [ $passed -gt 0 ]
