#!/bin/sh
set -u
lefs=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lef
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# SMALL NETLISTS
# An inverter chain long enough for the netlist reader, ending in one hold cell at the output.
# $1 the file, $2 an extra line before endmodule
write_netlist() {
  python3 - "$1" "$2" <<'EOF'
import sys
lines = ["module chipkill_slice (a, y);", " input a;", " output y;"]
lines += [f" wire n{i};" for i in range(1, 1201)]
net = "a"
for i in range(1, 1201):
    lines.append(f" INVx1_ASAP7_75t_R _{i}_ (.A({net}),\n    .Y(n{i}));")
    net = f"n{i}"
lines.append(f" HB1xp67_ASAP7_75t_R hold1 (.A({net}),\n    .Y(y));")
lines += [sys.argv[2], "endmodule"]
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
EOF
}

census() {
  python3 scripts/cell_census.py --label test --lef $lefs/asap7sc7p5t_28_R_1x_220121a.lef \
    --lef $lefs/asap7sc7p5t_28_L_1x_220121a.lef --lef $lefs/asap7sc7p5t_28_SL_1x_220121a.lef "$@" 2>&1
}

expect_refusal() {
  name=$1
  pattern=$2
  shift 2
  output=$(census "$@")
  status=$?
  if [ $status -ne 0 ] && echo "$output" | grep -q "$pattern"; then
    echo "pass: $name refused ($output)"
    passed=$((passed + 1))
  else
    echo "FAIL: $name accepted (exit $status): $(echo "$output" | tail -3)"
    failed=$((failed + 1))
  fi
}

expect_line() {
  name=$1
  pattern=$2
  shift 2
  output=$(census "$@")
  status=$?
  if [ $status -eq 0 ] && echo "$output" | grep -qE "$pattern"; then
    echo "pass: $name"
    passed=$((passed + 1))
  else
    echo "FAIL: $name (exit $status): $(echo "$output" | tail -3)"
    failed=$((failed + 1))
  fi
}

write_netlist $work/good.v ""
write_netlist $work/unknown_master.v " BOGUSx1_ASAP7_75t_R _9999_ (.A(n1), .Y(n2));"
write_netlist $work/unparsed.v " assign y = n5;"
printf 'cell\tmaster\tmode\tcorner\tslack_ps\tdelay_ps\n' > $work/header.tsv
cp $work/header.tsv $work/untimed.tsv
printf 'hold1\tHB1xp67_ASAP7_75t_R\tfunc\tTT\tuntimed\t\n' >> $work/untimed.tsv
cp $work/header.tsv $work/stranger.tsv
printf 'hold7\tHB1xp67_ASAP7_75t_R\tfunc\tTT\t12.00\t20.00\n' >> $work/stranger.tsv

# GOOD INPUTS
expect_line "a good netlist gives every cell a group" "^total +1,201 " --netlist $work/good.v
expect_line "an untimed hold cell stands apart, not as a pass" "^untimed or missing, else not needed +1 " \
  --netlist $work/good.v --needs $work/untimed.tsv

# BAD INPUTS
expect_refusal "a master with no LEF size" "no LEF size for BOGUSx1_ASAP7_75t_R" --netlist $work/unknown_master.v
expect_refusal "a statement that is not read" "unparsed.v line [0-9]*: cannot parse 'assign y = n5;'" \
  --netlist $work/unparsed.v
expect_refusal "a hold table of another layout" "hold7 (HB1xp67_ASAP7_75t_R) is not in" \
  --netlist $work/good.v --needs $work/stranger.tsv
expect_refusal "a missing netlist" "cannot read $work/none.v" --netlist $work/none.v

echo "$passed passed, $failed failed"
test $failed -eq 0
