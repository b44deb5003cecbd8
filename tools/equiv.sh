#!/bin/sh
# usage: equiv.sh stages DIR | reference DIR | prove DIR NETLIST NAME
# The checker refuses paths through a symbolic link and inputs in its working folder, so
# every folder is resolved first and the inputs lie in DIR/in below the working folder.
set -eu

SYNTH_TOOL=${SYNTH_TOOL:-gatesyn}
EQUIV_TOOL=${EQUIV_TOOL:-eqcheck}
THREADS=${THREADS:-4}
EQUIV_WALL_S=${EQUIV_WALL_S:-600}
design=chipkill_slice

real_dir() {
  mkdir -p "$1"
  (cd "$1" && pwd -P)
}

# Liberty of the kit and the macros, as the flow reads them
libraries=$(tclsh <<'TCL'
source flow/settings.tcl
foreach lib [concat $liberty_files $macro_liberty_files] {
  puts [file normalize $lib]
}
TCL
)
for lib in $libraries; do
  if [ ! -f "$lib" ]; then
    echo "FAIL: no library $lib" >&2
    exit 1
  fi
done

case $1 in
  stages)
    dir=$(real_dir "$2")
    rm -rf "$dir/stages"
    BUILD=$dir STAGES_DIR=$dir/stages THREADS=$THREADS $SYNTH_TOOL tools/equiv_synth.tcl \
      > "$dir/synth.log" 2>&1 || { tail -20 "$dir/synth.log"; echo "FAIL: synthesis with stages"; exit 1; }
    if [ ! -f "$dir/stages/hints.lec" ]; then
      echo "FAIL: synthesis wrote no hints in $dir/stages"
      exit 1
    fi
    # The hints fit the layout only if this run gives the netlist that was laid out.
    if cmp -s "$dir/synth/$design.v" "${SYNTH_NETLIST:-build/synth/$design.v}"; then
      echo "stages: netlist identical to the synthesis of the layout"
    else
      echo "note: the netlist differs from ${SYNTH_NETLIST:-build/synth/$design.v}; the RTL or the script changed since"
    fi
    ;;

  reference)
    dir=$(real_dir "$2")
    lib_options=$(for lib in $libraries; do printf ' --lib %s' "$lib"; done)
    # The RTL ties scan_out low, and the chains drive it only after stitching.
    $SYNTH_TOOL ref --top $design $lib_options --remove-port scan_out -o "$dir/ref.v" \
      --findings "$dir/ref.findings" $RTL_FILES > "$dir/ref.log" 2>&1 \
      || { tail -20 "$dir/ref.log"; echo "FAIL: no reference"; exit 1; }
    if grep -q '^stop' "$dir/ref.findings"; then
      grep '^stop' "$dir/ref.findings"
      echo "FAIL: the reference was refused"
      exit 1
    fi
    ;;

  prove)
    dir=$(real_dir "$2")
    netlist=$3
    name=$4
    for input in in/ref.v in/ref.v.boxes in/stages/hints.lec "$netlist"; do
      if [ ! -f "$dir/$input" ]; then
        echo "FAIL: no $dir/$input"
        exit 1
      fi
    done
    liberty_list=$(for lib in $libraries; do printf "'%s', " "$lib"; done | sed 's/, $//')

    # The reference leaves values open in its case defaults, so its x may take any value.
    # With three functional clocks and the test clock the glitch rule cannot hold, and
    # scan_en low keeps the chains out of the comparison.
    cat > "$dir/job_$name.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['$netlist', 'in/ref.v.boxes']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: [$liberty_list]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk_core, clk_lnk, clk_fab, test_clk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: report_$name.json
log_file: equiv_$name.log
YAML

    status=0
    (cd "$dir" && $EQUIV_TOOL --config "job_$name.yaml") > "$dir/run_$name.out" 2>&1 || status=$?
    grep -E 'Found difference for|Verdict' "$dir/run_$name.out" | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' || true
    case $status in
      0) echo "pass: $netlist is equivalent to the RTL"; exit 0 ;;
      1) result="not equivalent to the RTL" ;;
      2) result="left without an answer" ;;
      *) result="not checked, the job or its inputs were refused" ;;
    esac
    echo "FAIL: $netlist is $result (exit $status, see $dir/run_$name.out)"
    exit 1
    ;;

  *)
    echo "usage: equiv.sh stages DIR | reference DIR | prove DIR NETLIST NAME" >&2
    exit 2
    ;;
esac
