#!/usr/bin/env bash
# usage: scripts/own/run.sh layout|skew|flat_timing|ir_sum
set -u

name=${1:?usage: $0 layout|skew|flat_timing|ir_sum}
here=$(dirname "$0")
out=${OWN_OUT:-build/own}
logs=$out/logs
work=$out/$name
mkdir -p "$logs" "$work"
rm -f "$out/$name.txt" "$work"/*.results

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export OWN_TILE_DB=${OWN_TILE_DB:-build/tile/final/irc_tile.odb}
export OWN_TOP_DB=${OWN_TOP_DB:-build/top/final/irc_top.odb}
export OWN_TILE_NETLIST=${OWN_TILE_NETLIST:-build/tile/final/irc_tile.v}
export OWN_TOP_NETLIST=${OWN_TOP_NETLIST:-build/top/final/irc_top.v}
export OWN_TILE_SPEF=${OWN_TILE_SPEF:-build/tile/final/irc_tile.spef}
export OWN_TOP_SPEF=${OWN_TOP_SPEF:-build/top/final/irc_top.spef}
export OWN_TILE_IR_REPORT=${OWN_TILE_IR_REPORT:-build/signoff/irc_tile/report.json}
export OWN_TOP_IR_REPORT=${OWN_TOP_IR_REPORT:-build/signoff/irc_top/report.json}
export OWN_LIBERTY_DIR=${OWN_LIBERTY_DIR:-$out/liberty}
export OWN_REPORTS=$work
sdc_func=${OWN_SDC_FUNC:-constraints/irc_top.sdc}
sdc_shift=${OWN_SDC_SHIFT:-constraints/irc_top_shift.sdc}
sessions=${OWN_SESSIONS:-func:ss func:ff shift:ss shift:ff}
threads=${OWN_THREADS:-4}

# One session of a tool. Its results go to a file of their own, and a
# session that does not end cleanly loses every PASS it printed.
run() {
    local session=$1 tool=$2 script=$3
    local results=$work/$session.results
    : > "$results"
    results_files+=("$results")
    local command
    case $tool in
        openroad) command=(openroad -no_init -no_splash -threads "$threads" -exit "$here/$script") ;;
        sta) command=(sta -no_init -no_splash -threads "$threads" -exit "$here/$script") ;;
        tclsh) command=(tclsh "$here/$script") ;;
    esac
    if ! command -v "${command[0]}" > /dev/null; then
        echo "missing tool: ${command[0]}" | tee "$logs/$session.log" >&2
        return
    fi
    OWN_RESULTS=$results /usr/bin/time -f "$session %e s, %M kB" -a -o "$logs/times.txt" \
        "${command[@]}" > "$logs/$session.log" 2>&1
    local status=$?
    if [ $status -ne 0 ]; then
        echo "$session: $tool exited with $status, see $logs/$session.log" >&2
        sed -i 's/^PASS /FAIL /' "$results"
    fi
}

results_files=()
case $name in
    layout)
        keys="slvt_share_tile slvt_share_top slvt_share_all tile_utilization channel_width outline_ratio placed_cells"
        run layout openroad layout.tcl
        ;;
    skew)
        keys="clock_skew clock_skew_pairs"
        OWN_MODE=func OWN_CORNER=ss OWN_SDC=$sdc_func run skew_func_ss sta skew.tcl
        ;;
    flat_timing)
        keys=""
        for session in $sessions; do
            mode=${session%:*}
            corner=${session#*:}
            check=$([ "$corner" = ss ] && echo setup || echo hold)
            keys="$keys flat_${check}_${corner}_$mode"
            sdc=$([ "$mode" = func ] && echo "$sdc_func" || echo "$sdc_shift")
            OWN_MODE=$mode OWN_CORNER=$corner OWN_SDC=$sdc run "flat_${mode}_$corner" sta flat_timing.tcl
        done
        ;;
    ir_sum)
        keys="ir_drop_sum"
        run ir_sum tclsh ir_sum.tcl
        ;;
    *)
        echo "unknown script $name" >&2
        exit 2
        ;;
esac

# every expected key exactly once, every line in the agreed form
declare -A seen=()
lines=()
while IFS= read -r line; do
    if ! [[ $line =~ ^(PASS|FAIL)\ ([a-z0-9_]+)\ ([^ ]+)\ ([^ ]+)$ ]]; then
        echo "unparsed line: $line" >&2
        lines+=("FAIL ${name}_output unparsed -")
        continue
    fi
    verdict=${BASH_REMATCH[1]}
    key=${BASH_REMATCH[2]}
    figure=${BASH_REMATCH[3]}
    limit=${BASH_REMATCH[4]}
    if [[ " $keys " != *" $key "* ]]; then
        echo "unexpected key: $line" >&2
        lines+=("FAIL ${name}_output unexpected -")
        continue
    fi
    if [ -n "${seen[$key]:-}" ]; then
        lines+=("FAIL $key repeated -")
        continue
    fi
    seen[$key]=1
    # a pass must carry a number
    if ! [[ $figure =~ ^-?[0-9]+(\.[0-9]+)?[a-z%]*$ ]]; then
        verdict=FAIL
    fi
    lines+=("$verdict $key $figure $limit")
done < <(cat "${results_files[@]}" 2>/dev/null)
for key in $keys; do
    if [ -z "${seen[$key]:-}" ]; then
        lines+=("FAIL $key missing -")
    fi
done

printf '%s\n' "${lines[@]}" > "$out/$name.txt"
cat "$out/$name.txt"
if [ ${#lines[@]} -eq 0 ] || grep -q '^FAIL ' "$out/$name.txt"; then
    exit 1
fi
