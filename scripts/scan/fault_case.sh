#!/bin/bash
# usage: scripts/scan/fault_case.sh [TILE_DB]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
database=${1:-build/tile/final.odb}
build=$root/build/scan/fault
position=${SCAN_FAULT_POSITION:-100}

fail() {
    echo "FAIL scan-shift-fault: $*"
    exit 1
}

[ -f "$database" ] || fail "database $database not found"
command -v openroad > /dev/null || fail "openroad not found"
mkdir -p "$build" || fail "cannot create $build"

# each fault must fail its own chain and leave the others passing
for case in "enable 2" "cut 1"; do
    read -r fault chain <<< "$case"
    faulty=$build/$fault.odb
    rm -f "$faulty"
    SCAN_FAULT=$fault SCAN_FAULT_CHAIN=$chain SCAN_FAULT_POSITION=$position \
        SCAN_FAULT_DB=$(realpath "$database") SCAN_FAULT_OUT=$faulty \
        timeout 1800 openroad -no_init -no_splash -threads 1 -exit tests/cases/scan_fault.tcl \
        > "$build/$fault.log" 2>&1
    status=$?
    grep '^fault:' "$build/$fault.log"
    [ $status -eq 0 ] && [ -f "$faulty" ] || fail "$fault: openroad exit status $status (log $build/$fault.log)"

    scripts/scan_shift.py tile --db "$faulty" --build "$build/$fault" | tee "$build/$fault.out"
    status=${PIPESTATUS[0]}
    [ $status -ne 0 ] || fail "$fault: the check passed a faulty tile"
    grep -q "^irc_tile chain *$chain: .*FAIL" "$build/$fault.out" || fail "$fault: chain $chain not reported failing"
    others=$(grep '^irc_tile chain' "$build/$fault.out" | grep -v "chain *$chain:" | grep -c 'PASS$')
    [ "$others" -eq 3 ] || fail "$fault: $others of the other three chains pass"
done

echo "PASS scan-shift-fault: SE low fails chain 2, a cut fails chain 1"
