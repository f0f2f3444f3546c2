#!/usr/bin/env bash
# Four-state reset simulation of pukeko_agg in Icarus Verilog
set -euo pipefail

usage() {
    cat <<'EOF'
usage: scripts/reset_xcheck.sh [--build DIR] [--timeout SECONDS] [--netlist] [--replace FILE=COPY ...]

  --build DIR          build folder (default build/xcheck)
  --timeout SECONDS    limit for each simulation run (default 60)
  --netlist            simulate a Yosys netlist of generic gates in place of the RTL
  --replace FILE=COPY  compile COPY in place of the design file FILE
  --testbench FILE     the bench to run (default tb/reset_xcheck_tb.sv), for a
                       revision whose results differ from the base's
EOF
}

fail() {
    echo "XCHECK FAIL: $*" >&2
    exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/xcheck
timeout_seconds=60
netlist=0
testbench=tb/reset_xcheck_tb.sv
declare -A replace=()
declare -A replaced=()

while (( $# > 0 )); do
    case $1 in
        --build)
            [[ $# -ge 2 ]] || fail "--build needs a folder"
            build=$2
            shift 2
            ;;
        --timeout)
            [[ $# -ge 2 && $2 =~ ^[1-9][0-9]*$ ]] || fail "--timeout needs a whole number of seconds"
            timeout_seconds=$2
            shift 2
            ;;
        --testbench)
            [[ $# -ge 2 ]] || fail "--testbench needs a file"
            testbench=$2
            shift 2
            ;;
        --netlist)
            netlist=1
            shift
            ;;
        --replace)
            [[ $# -ge 2 && $2 == *=* ]] || fail "--replace needs FILE=COPY"
            replace[${2%%=*}]=${2#*=}
            shift 2
            ;;
        -h|--help)
            usage
            exit 0
            ;;
        *)
            usage >&2
            fail "unknown option $1"
            ;;
    esac
done

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

cd "$root"
[[ -f $testbench ]] || fail "missing testbench $testbench"
mkdir -p "$build"
build=$(cd "$build" && pwd)

# sources
design_files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read the file list from design.json"

# Sets source to the file compiled for the design file $1
resolve() {
    source=$1
    if [[ -n ${replace[$1]:-} ]]; then
        source=${replace[$1]}
        replaced[$1]=1
        echo "using $source in place of $1"
    fi
    [[ -f $source ]] || fail "missing source $source"
}

design_sources=()
for file in $design_files; do
    resolve "$file"
    design_sources+=("$source")
done
model_sources=()
for file in rtl/models/fakeregfile_128x64.sv rtl/models/ICGx1_ASAP7_75t_R.sv; do
    resolve "$file"
    model_sources+=("$source")
done
for file in "${!replace[@]}"; do
    [[ -n ${replaced[$file]:-} ]] || fail "--replace names $file, which is not a design file"
done

# RTL simulation takes the else branch of an if whose condition is X, so a
# register that misses its reset can still leave the first edges with a
# known value. The netlist has no such optimism, because dffunmap turns
# every reset and enable into a mux on a plain flip-flop.
if (( netlist )); then
    command -v yosys > /dev/null || fail "yosys not found"
    netlist_file=$build/pukeko_agg_generic.v
    echo "synthesizing $netlist_file"
    synthesis="read_slang --blackboxed-module fakeregfile_128x64 --blackboxed-module ICGx1_ASAP7_75t_R"
    synthesis+=" ${design_sources[*]} ${model_sources[*]} --top pukeko_agg;"
    synthesis+=" synth -flatten -top pukeko_agg; dffunmap; opt_clean;"
    synthesis+=" write_verilog -noattr $netlist_file"
    if ! TMPDIR=/tmp timeout 1800 yosys -q -l "$build/synth.log" -p "$synthesis" > /dev/null 2>&1; then
        tail -20 "$build/synth.log"
        fail "yosys could not synthesize the design (full log in $build/synth.log)"
    fi
    design_sources=("$netlist_file")
fi

# compile
compile_log=$build/compile.log
if ! iverilog -g2012 -s reset_xcheck_tb -o "$build/reset_xcheck.vvp" \
        "$testbench" "${design_sources[@]}" "${model_sources[@]}" > "$compile_log" 2>&1; then
    cat "$compile_log"
    fail "iverilog could not compile the design"
fi

# Icarus makes an always_comb block that reads part of a vector sensitive to
# the whole vector, and says so for every such block. That costs only
# simulation time, so those lines are accepted and any other message fails.
accepted_message='sorry: constant selects in always_\* processes are not fully supported'
other_messages=$(grep -v -e "$accepted_message" "$compile_log" || true)
if [[ -n $other_messages ]]; then
    echo "$other_messages"
    fail "unexpected messages from iverilog (full log in $compile_log)"
fi
echo "compiled with $(grep -c -e "$accepted_message" "$compile_log" || true) sensitivity notes from iverilog"

# Run the shortest reset that still shows the reset state at the ports
# (readies low from the third edge), then a long one.
for reset_cycles in 4 20; do
    run_log=$build/run_reset$reset_cycles.log
    echo "run with rst_n low for $reset_cycles cycles"
    set +e
    timeout "$timeout_seconds" vvp -n "$build/reset_xcheck.vvp" "+reset_cycles=$reset_cycles" > "$run_log" 2>&1
    status=$?
    set -e
    cat "$run_log"
    if (( status == 124 )); then
        fail "simulation did not finish within $timeout_seconds s"
    elif (( status != 0 )); then
        fail "vvp exited with status $status"
    fi
    if grep -q 'XCHECK FAIL' "$run_log" || ! grep -qx 'XCHECK PASS' "$run_log"; then
        fail "checks failed with rst_n low for $reset_cycles cycles"
    fi

    # Anything the bench does not print itself, such as a runtime error from
    # vvp, fails the run.
    if grep -v -E -e '^after edge [0-9]+: rst_n released$' \
            -e '^edge [0-9]+: (stream [01] took|result) [0-9a-f]{36}$' \
            -e '^rst_n low for [0-9]+ edges, [0-9]+ edges checked in reset and [0-9]+ in all$' \
            -e '^readies rose at edge [0-9]+ after release, [0-9]+ results taken$' \
            -e '^XCHECK PASS$' \
            -e "^${testbench//./\\.}:[0-9]+: \\\$finish called at [0-9]+ \\(1ps\\)\$" "$run_log"; then
        fail "unexpected lines in $run_log"
    fi
done

echo "XCHECK PASS"
