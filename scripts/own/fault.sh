#!/usr/bin/env bash
# usage: scripts/own/fault.sh
# Every script must fail on a bad input: each case names the script, the key
# that must fail and the inputs that replace the defaults.
set -u

here=$(dirname "$0")
out=${OWN_OUT:-build/own}/fault
cases=tests/cases
mkdir -p "$out"
export OWN_LIBERTY_DIR=${OWN_LIBERTY_DIR:-${OWN_OUT:-build/own}/liberty}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
passed=0
failed=0

# expect SCRIPT KEY measured|unrun CASE [VARIABLE=value ...]
# A measured case must fail on a figure, an unrun one on a run that could not
# finish, so that neither passes for the other reason.
expect() {
    local script=$1 key=$2 kind=$3 name=$4
    shift 4
    env OWN_OUT="$out/$name" "$@" "$here/run.sh" "$script" > "$out/$name.log" 2>&1
    local status=$?
    local line figure found=measured
    line=$(grep -s "^FAIL $key " "$out/$name/$script.txt")
    figure=$(echo "$line" | cut -d' ' -f3)
    if [[ $figure =~ ^(error|missing|none)$ ]]; then
        found=unrun
    fi
    if [ $status -ne 0 ] && [ -n "$line" ] && [ $found = "$kind" ]; then
        echo "PASS $name: $line"
        passed=$((passed + 1))
    else
        echo "FAIL $name: $script exited with $status, and $key did not fail as $kind, see $out/$name.log"
        failed=$((failed + 1))
    fi
}

# layout: a tile moved 2 um east, and a missing tile database
OWN_TOP_DB=${OWN_TOP_DB:-build/top/final/irc_top.odb} OWN_FAULT_DB=$out/top_wide_channel.odb \
    openroad -no_init -no_splash -threads 4 -exit $cases/own_channel_wide.tcl > "$out/top_wide_channel.log" 2>&1
expect layout channel_width measured channel_wide OWN_TOP_DB="$out/top_wide_channel.odb"
expect layout placed_cells unrun no_tile_database OWN_TILE_DB="$out/absent.odb"

# skew: one tile's registers clocked late
expect skew clock_skew measured late_tile OWN_SDC_FUNC=$cases/own_skew_late_tile.sdc

# flat timing: uncertainty beyond the period, and a missing tile SPEF
expect flat_timing flat_setup_ss_func measured wide_uncertainty OWN_SESSIONS=func:ss \
    OWN_SDC_FUNC=$cases/own_flat_wide_uncertainty.sdc
expect flat_timing flat_hold_ff_func unrun no_tile_spef OWN_SESSIONS=func:ff OWN_TILE_SPEF="$out/absent.spef"

# summed IR drop: a top over its share, and a report without the figure
expect ir_sum ir_drop_sum measured ir_high OWN_TILE_IR_REPORT=$cases/own_ir_tile.json \
    OWN_TOP_IR_REPORT=$cases/own_ir_top_high.json
expect ir_sum ir_drop_sum unrun ir_unread OWN_TILE_IR_REPORT=$cases/own_ir_tile.json \
    OWN_TOP_IR_REPORT=$cases/own_ir_top_unread.json

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
