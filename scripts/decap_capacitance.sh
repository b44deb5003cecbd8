#!/bin/sh
# usage: decap_capacitance.sh WORK_DIR
# Small-signal capacitance and leakage of the kit's R-flavour decap cells, devices only,
# at each corner. The deck takes the cells from the kit's CDL at run time.
set -eu

work=$1
kit=${PDK_ROOT:-/opt/pdk}/asap7
cdl=$kit/netlist/asap7sc7p5t_28_R.cdl
osdi=$kit/models/osdi/bsimcmg.osdi
for path in "$cdl" "$osdi"; do
  [ -f "$path" ] || { echo "FAIL: missing $path"; exit 1; }
done
command -v ngspice > /dev/null || { echo "FAIL: no circuit simulator (ngspice)"; exit 1; }
mkdir -p "$work"

# The OSDI model takes instances (N cards) and no drawn width.
awk '/^\.SUBCKT DECAPx(1|2|4|6|10)_ASAP7_75t_R /,/^\.ENDS/' "$cdl" \
  | sed -e 's/^M/N/' -e 's/ w=[^ ]*//' > "$work/cells.cdl"
grep -q DECAPx10_ASAP7_75t_R "$work/cells.cdl" || { echo "FAIL: no decap cells in $cdl"; exit 1; }
printf 'set ng_nomodcheck\nosdi %s\n' "$osdi" > "$work/.spiceinit"

# Voltage and temperature of the kit's Liberty corners
for corner in SS:0.63:100 TT:0.70:25 FF:0.77:0; do
  name=${corner%%:*}
  rest=${corner#*:}
  vdd=${rest%%:*}
  temperature=${rest#*:}
  {
    echo "* decap capacitance and leakage, $name"
    echo ".include $kit/models/ngspice/7nm_$name.pm"
    echo ".include cells.cdl"
    echo ".temp $temperature"
    for size in 1 2 4 6 10; do
      echo "V$size d$size 0 DC $vdd AC 1"
      echo "X$size d$size 0 DECAPx${size}_ASAP7_75t_R"
    done
    echo ".control"
    echo "op"
    for size in 1 2 4 6 10; do echo "let l$size = -i(V$size) * 1e12"; done
    echo "print l1 l2 l4 l6 l10"
    echo "ac lin 1 1e9 1e9"
    for size in 1 2 4 6 10; do echo "let c$size = -imag(i(V$size)) / (2 * pi * frequency) * 1e15"; done
    echo "print c1 c2 c4 c6 c10"
    echo ".endc"
    echo ".end"
  } > "$work/decap_$name.sp"
  (cd "$work" && SPICE_USERINIT_DIR=. ngspice -b "decap_$name.sp" > "decap_$name.log" 2>&1) \
    || { echo "FAIL: the $name simulation stopped"; tail -5 "$work/decap_$name.log"; exit 1; }
  python3 - "$work/decap_$name.log" "$name" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
values = {}
for name in ("l1", "l2", "l4", "l6", "l10", "c1", "c2", "c4", "c6", "c10"):
    found = re.search(rf"^{name} = ([-+.\de]+)", text, re.M)
    if not found:
        sys.exit(f"FAIL: no {name} in {sys.argv[1]}")
    values[name] = float(found.group(1))
for size in (1, 2, 4, 6, 10):
    print(f"{sys.argv[2]} DECAPx{size}_ASAP7_75t_R {values[f'c{size}']:.3f} fF {values[f'l{size}']:.2f} pA")
PYTHON
done
