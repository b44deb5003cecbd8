#!/bin/sh
# The splice of an ECO's routed nets must take a clean route and refuse one that climbs above
# the top layer or joins other pins.
set -u
cases=tests/cases/splice
work=${TMPDIR:-/tmp}/splice_checks.$$
mkdir -p $work
passed=0
failed=0

expect() {
  description=$1
  message=$2
  shift 2
  output=$("$@" 2>&1)
  status=$?
  if [ -z "$message" ] && [ $status -eq 0 ]; then
    echo "pass: $description"
    passed=$((passed + 1))
  elif [ -n "$message" ] && [ $status -ne 0 ] && echo "$output" | grep -q "$message"; then
    echo "pass: $description refused ($message)"
    passed=$((passed + 1))
  else
    echo "FAIL: $description (exit $status): $output"
    failed=$((failed + 1))
  fi
}

expect "a route on M2 and M3" "" \
  python3 scripts/splice_routes.py $cases/edit.def $cases/routed.def $cases/nets.txt M4 $work/good.def
if ! grep -q "NEW M3 ( 100 50 )" $work/good.def || ! grep -q "ROUTED M2 ( 0 0 ) ( 100 \* )" $work/good.def; then
  echo "FAIL: the spliced DEF lacks the routed net or the held one"
  failed=$((failed + 1))
fi
expect "a route on M5" "a wire on M5, above M4" \
  python3 scripts/splice_routes.py $cases/edit.def $cases/above_top.def $cases/nets.txt M4 $work/high.def
expect "a route to other pins" "joins other pins" \
  python3 scripts/splice_routes.py $cases/edit.def $cases/other_pins.def $cases/nets.txt M4 $work/pins.def

rm -rf $work
echo "$passed passed, $failed failed"
test $failed -eq 0
