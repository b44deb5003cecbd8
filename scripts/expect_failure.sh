#!/bin/sh
# usage: expect_failure.sh NAME PATTERN COMMAND...
# Runs a check on a bad input. The check must fail and print a line that matches PATTERN.
set -u

name=$1
pattern=$2
shift 2

output=$("$@" 2>&1)
status=$?
echo "$output" | grep -E "^(FAIL|FIGURE)|$pattern" | head -24

if [ $status -ne 0 ] && echo "$output" | grep -qE "$pattern"; then
  echo "pass: $name rejected"
else
  echo "$output" | tail -20
  echo "FAIL: $name accepted or not checked (exit $status)"
  exit 1
fi
