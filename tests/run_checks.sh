#!/bin/sh
# The floorplan check must reject a deliberately wrong layout.
set -u

output=$(DEF=tests/cases/bad_floorplan.def STAGE=place ${OPENROAD:-openroad} -exit -no_init -no_splash \
  scripts/check_floorplan.tcl 2>&1)
status=$?
echo "$output" | grep -E '^(pass|FAIL)'

if [ $status -ne 0 ] && echo "$output" | grep -q '^FAIL: die aspect' \
   && echo "$output" | grep -q '^FAIL: no 12.0 um placement blockage'; then
  echo "bad floorplan rejected"
  echo "1 passed, 0 failed"
else
  echo "bad floorplan accepted or not checked (exit $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
