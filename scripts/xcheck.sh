#!/bin/bash
# usage: scripts/xcheck.sh [RTL_DIR [BUILD_DIR]]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "FAIL xcheck: $*"
    exit 1
}

for tool in yosys iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

rtl_dir=$(realpath -m "${1:-$root/rtl}")
bench=$root/tests/xcheck_tb.sv
clock_gate_model=$root/tb/models/ICGx1_ASAP7_75t_R.v

for file in "$rtl_dir/irc_top.sv" "$rtl_dir/irc_tile.sv" "$bench" "$clock_gate_model"; do
    [ -f "$file" ] || fail "$file not found"
done

build_dir=$(realpath -m "${2:-$root/build/xcheck}")
mkdir -p "$build_dir" || fail "cannot create $build_dir"
netlist=$build_dir/irc_top_elab.v
rm -f "$netlist" "$build_dir/xcheck.vvp" "$build_dir"/{elaborate,compile}.log "$build_dir"/run*.log

# elaborate
# Icarus cannot compile several of the RTL's SystemVerilog constructs, so
# the RTL is elaborated by Yosys into plain Verilog first. No opt pass,
# setundef or dffinit is run and write_verilog gets no -siminit, because
# these fold x ? a : b or give undriven nets and unreset registers a value,
# which would hide the unknowns this check looks for. bwmuxmap is needed
# because write_verilog cannot print $bwmux.
rtl_files=("$rtl_dir"/*.sv)
start=$SECONDS
timeout 600 yosys -p "
    read_verilog -lib $clock_gate_model
    read_slang --threads 2 --keep-hierarchy --ignore-assertions --top irc_top ${rtl_files[*]}
    hierarchy -check -top irc_top
    bwmuxmap
    write_verilog -noattr $netlist
" > "$build_dir/elaborate.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    grep -i -m 20 "error" "$build_dir/elaborate.log"
    tail -n 5 "$build_dir/elaborate.log"
    [ $status -eq 124 ] && fail "yosys time-out"
    fail "yosys exit status $status"
fi
grep -q "^module irc_top(" "$netlist" || fail "no irc_top in $netlist"
echo "xcheck: elaborated $rtl_dir in $((SECONDS - start)) s"

# compile
# The bench goes first, so that its timescale also applies to the netlist.
start=$SECONDS
timeout 600 iverilog -g2012 -s xcheck_tb -o "$build_dir/xcheck.vvp" \
    "$bench" "$clock_gate_model" "$netlist" > "$build_dir/compile.log" 2>&1
status=$?
head -n 40 "$build_dir/compile.log"
[ $status -eq 124 ] && fail "iverilog time-out"
[ $status -eq 0 ] || fail "compile error, iverilog exit status $status"
[ -f "$build_dir/xcheck.vvp" ] || fail "no simulation image"
echo "xcheck: compiled in $((SECONDS - start)) s"

# simulate with ahb_hready high outside the slave's data phases, as an
# interconnect drives it, and then tied to ahb_hreadyout. Each form prints
# its own result line.
failed=0
for mode in driven tied; do
    log=$build_dir/run_$mode.log
    plusargs=()
    [ $mode = tied ] && plusargs=(+hready_tied)
    start=$SECONDS
    timeout 600 vvp -n "$build_dir/xcheck.vvp" "${plusargs[@]}" > "$log" 2>&1
    status=$?
    echo "xcheck: simulated with ahb_hready $mode in $((SECONDS - start)) s"
    cat "$log"
    failure=
    if [ $status -eq 124 ]; then
        failure="vvp time-out"
    elif [ $status -ne 0 ]; then
        failure="vvp exit status $status"
    elif grep -q "^FAIL" "$log"; then
        failure="unknown output or bench error, see $log"
    elif ! grep -q "^XCHECK PASS" "$log"; then
        failure="no result line in $log"
    fi
    if [ -n "$failure" ]; then
        echo "FAIL xcheck: ahb_hready $mode: $failure"
        failed=1
    else
        echo "PASS xcheck: ahb_hready $mode"
    fi
done
exit $failed
