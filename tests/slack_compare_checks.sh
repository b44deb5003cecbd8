#!/bin/sh
set -u
cases=tests/cases/slack_compare
passed=0
failed=0

output=$(python3 scripts/slack_compare.py $cases/good.txt --columns 6_final=2.0 7_eco=2.1 2>&1)
status=$?
if [ $status -eq 0 ] && [ "$output" = "$(cat $cases/good_table.txt)" ]; then
  echo "pass: the table of a good compare file"
  passed=$((passed + 1))
else
  echo "FAIL: the table of a good compare file (exit $status): $output"
  failed=$((failed + 1))
fi

output=$(python3 scripts/slack_compare.py $cases/garbled.txt --columns 6_final=2.0 7_eco=2.1 2>&1)
status=$?
if [ $status -ne 0 ] && echo "$output" | grep -q "garbled.txt:6: 5 fields"; then
  echo "pass: a garbled line refused ($output)"
  passed=$((passed + 1))
else
  echo "FAIL: a garbled line accepted (exit $status): $output"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
test $failed -eq 0
