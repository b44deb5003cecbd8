#!/bin/sh
set -u
cases=tests/cases/power_breakdown
passed=0
failed=0

expect_refusal() {
  output=$(python3 scripts/power_breakdown.py --instances "$2" --activity "$3" --netlist /dev/null --vcd /dev/null 2>&1)
  status=$?
  if [ $status -ne 0 ] && echo "$output" | grep -q "$4"; then
    echo "pass: $1 refused ($output)"
    passed=$((passed + 1))
  else
    echo "FAIL: $1 accepted (exit $status): $output"
    failed=$((failed + 1))
  fi
}

expect_refusal "a power row with four fields" $cases/short_row.tsv $cases/bad_activity.tcl "line 3: 4 fields"
expect_refusal "an activity line that is not a number" $cases/one_row.tsv $cases/bad_activity.tcl \
  "bad_activity.tcl line 2: unparsed"

echo "$passed passed, $failed failed"
test $failed -eq 0
