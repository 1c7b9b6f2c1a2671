#!/usr/bin/env bash
# usage: scripts/run_unit.sh [test ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
unset MAKEFLAGS MFLAGS MAKELEVEL
export LC_ALL=C

build=$root/build/unit
jobs=${UNIT_JOBS:-4}
limit=${UNIT_TIMEOUT:-600}

# name, top module, kind; longest builds first
all_tests=(
    "irc_tile_test irc_tile cpp"
    "irc_cov_reduce_test/16 irc_cov_reduce reduce"
    "irc_cov_reduce_test/14 irc_cov_reduce reduce"
    "irc_cov_reduce_test/12 irc_cov_reduce reduce"
    "irc_combiner_test irc_combiner cpp"
    "irc_mult_test irc_mult_unit cpp"
    "irc_chol_inv_test irc_chol_inv cpp"
    "irc_cov_acc_test irc_cov_acc cpp"
    "irc_demap_test irc_demap cpp"
    "irc_solve2_test irc_solve2 cpp"
    "irc_whiten_test irc_whiten cpp"
    "irc_factor_bank_test irc_factor_bank cpp"
    "irc_residual_test irc_residual cpp"
    "irc_llr_queue_test irc_llr_queue cpp"
    "irc_rsqrt_test irc_rsqrt cpp"
    "ahb_regs_test ahb_regs_test sv"
    "ahb_regs_test/both_resets_driven ahb_regs_test sv"
    "ahb_regs_test/both_resets_tied ahb_regs_test sv"
    "ahb_regs_test/short_core_reset ahb_regs_test sv"
    "ahb_regs_test/short_core_reset_slow_fabric ahb_regs_test sv"
)

# success line printed by each test
pass_line() {
    case $1 in
        irc_mult_test | irc_factor_bank_test | irc_whiten_test | irc_solve2_test | irc_demap_test | irc_combiner_test)
            echo '^TEST PASS$' ;;
        irc_residual_test | irc_cov_acc_test | irc_llr_queue_test | irc_tile_test)
            echo '^PASS$' ;;
        irc_rsqrt_test | irc_chol_inv_test | irc_cov_reduce_test/*)
            echo '^PASS: ' ;;
        ahb_regs_test | ahb_regs_test/*)
            echo '^ahb_regs_test PASS$' ;;
        *)
            return 1 ;;
    esac
}
fail_lines='^(TEST FAIL|FAIL|ahb_regs_test FAIL|ERROR|%Error|%Fatal)'

vflags=(--threads 1 -j 4 --assert -Wno-fatal -y "$root/rtl" -y "$root/tb/models" +libext+.sv+.v)
cflags="-O2 -I$root/model -I$root/tb/unit"
modellib=$build/model/libirc_model.a

top_file() {
    if [ -f "$root/rtl/$1.sv" ]; then
        echo "$root/rtl/$1.sv"
    else
        echo "$root/tb/unit/$1.sv"
    fi
}

build_cpp() {
    local name=$1 top=$2 dir=$3 extra=()
    [ "$name" = irc_demap_test ] && extra=(--public-flat-rw)
    verilator --cc --exe --build "${vflags[@]}" "${extra[@]}" \
        --top-module "$top" -Mdir "$dir/obj" -o "$dir/test" \
        "$(top_file "$top")" "$root/tb/unit/$name.cpp" \
        -CFLAGS "$cflags" -LDFLAGS "$modellib -lm"
}

build_reduce() {
    local tiles=${1##*/} dir=$3 shared=$build/irc_cov_reduce_test/inverter
    # inverter model shared by the tile counts
    (
        flock 9 &&
        verilator --cc "${vflags[@]}" --prefix Vinverter --top-module irc_chol_inv \
            -Mdir "$shared" "$root/rtl/irc_chol_inv.sv" &&
        make -j 4 -C "$shared" -f Vinverter.mk Vinverter__ALL.a
    ) 9> "$shared.lock" &&
    verilator --cc "${vflags[@]}" --prefix Vbroadcast --top-module irc_factor_bcast \
        -GNUM_TILES="$tiles" -Mdir "$dir/broadcast" "$root/rtl/irc_factor_bcast.sv" &&
    make -j 4 -C "$dir/broadcast" -f Vbroadcast.mk Vbroadcast__ALL.a &&
    verilator --cc --exe --build "${vflags[@]}" --prefix Vreduce --top-module irc_cov_reduce \
        -GNUM_TILES="$tiles" -Mdir "$dir/reduce" -o "$dir/test" \
        "$root/rtl/irc_cov_reduce.sv" "$root/tb/unit/irc_cov_reduce_test.cpp" \
        -CFLAGS "$cflags -DNUM_TILES=$tiles -I$shared -I$dir/broadcast" \
        -LDFLAGS "$shared/Vinverter__ALL.a $dir/broadcast/Vbroadcast__ALL.a $modellib -lm"
}

# a name with a slash is a named test of the bench before the slash
build_sv() {
    local bench=${1%%/*} dir=$3
    verilator --binary --timing --timescale 1ns/1ps "${vflags[@]}" \
        --top-module "$bench" -Mdir "$dir/obj" -o "$dir/test" "$root/tb/unit/$bench.sv"
}

run_arguments() {
    case $2 in
        sv) [ "$1" != "${1#*/}" ] && echo "+test=${1#*/}" ;;
    esac
}

seconds() {
    awk -v a="$1" -v b="$2" 'BEGIN { printf "%.1f", b - a }'
}

# builds and runs one test, writes its result line
unit_test() {
    local name=$1 top=$2 kind=$3 dir=$build/$1
    local result=FAIL note= build_s=- run_s=- start code pattern

    mkdir -p "$dir" || return 0
    rm -f "$dir/test" "$dir/result" "$dir/build.log" "$dir/run.log"

    start=$EPOCHREALTIME
    "build_$kind" "$name" "$top" "$dir" > "$dir/build.log" 2>&1
    code=$?
    build_s=$(seconds "$start" "$EPOCHREALTIME")
    if [ $code -ne 0 ] || [ ! -x "$dir/test" ]; then
        note="build failed, see ${dir#"$root"/}/build.log"
    else
        start=$EPOCHREALTIME
        (cd "$dir" && timeout "$limit" ./test $(run_arguments "$name" "$kind")) > "$dir/run.log" 2>&1
        code=$?
        run_s=$(seconds "$start" "$EPOCHREALTIME")
        pattern=$(pass_line "$name")
        if [ -z "$pattern" ]; then
            note="no pass line known"
        elif [ $code -eq 124 ]; then
            note="timeout after ${limit} s"
        elif [ $code -ne 0 ]; then
            note="exit code $code"
        elif ! grep -Eq "$pattern" "$dir/run.log"; then
            note="no pass line"
        elif grep -Eq "$fail_lines" "$dir/run.log"; then
            note="failure reported"
        else
            result=PASS
        fi
        [ $result = PASS ] || note="$note, see ${dir#"$root"/}/run.log"
    fi
    echo "$result $build_s $run_s $note" > "$dir/result"
}

for tool in verilator gcc g++ ar make flock timeout xargs awk; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL unit: $tool not found"
        exit 1
    fi
done

# selection
selected=()
unknown=0
if [ $# -gt 0 ]; then
    for want in "$@"; do
        found=0
        for entry in "${all_tests[@]}"; do
            read -r name _ <<< "$entry"
            if [ "$name" = "$want" ] || [ "${name%%/*}" = "$want" ]; then
                selected+=("$entry")
                found=1
            fi
        done
        if [ $found -eq 0 ]; then
            echo "FAIL unit: unknown test $want"
            unknown=1
        fi
    done
else
    selected=("${all_tests[@]}")
    # every test source must be in the list
    for file in tb/unit/*_test.cpp tb/unit/*_test.sv; do
        [ -e "$file" ] || continue
        base=$(basename "${file%.*}")
        listed=0
        for entry in "${all_tests[@]}"; do
            read -r name _ <<< "$entry"
            [ "${name%%/*}" = "$base" ] && listed=1
        done
        if [ $listed -eq 0 ]; then
            echo "FAIL unit: $file is not in the unit test list"
            unknown=1
        fi
    done
fi
[ $unknown -eq 0 ] || exit 1

# reference model
wall_start=$EPOCHREALTIME
mkdir -p "$build/model" || exit 1
rm -f "$modellib"
if ! { gcc -std=c99 -O2 -c model/irc_model.c -o "$build/model/irc_model.o" &&
        gcc -std=c99 -O2 -c model/irc_signal.c -o "$build/model/irc_signal.o" &&
        ar rcs "$modellib" "$build/model/irc_model.o" "$build/model/irc_signal.o"; } \
        > "$build/model/build.log" 2>&1; then
    cat "$build/model/build.log"
    echo "FAIL unit: reference model build failed"
    exit 1
fi

# builds and runs, in parallel
for entry in "${selected[@]}"; do
    read -r name _ <<< "$entry"
    rm -f "$build/$name/result"
done
export root build limit modellib cflags fail_lines
export -f unit_test build_cpp build_reduce build_sv run_arguments top_file pass_line seconds
vflags_list=$(printf '%q ' "${vflags[@]}")
export vflags_list
printf '%s\n' "${selected[@]}" |
    xargs -P "$jobs" -L 1 bash -c 'eval "vflags=($vflags_list)"; unit_test "$@"' unit

# results
failures=0
printf '%-44s %-6s %8s %8s\n' test result build_s run_s
for entry in "${selected[@]}"; do
    read -r name _ <<< "$entry"
    if [ -f "$build/$name/result" ]; then
        read -r result build_s run_s note < "$build/$name/result"
    else
        result=FAIL build_s=- run_s=- note="no result"
    fi
    [ "$result" = PASS ] || failures=$((failures + 1))
    printf '%-44s %-6s %8s %8s  %s\n' "$name" "$result" "$build_s" "$run_s" "$note"
done
printf '%-44s %-6s %8s\n' total "" "$(seconds "$wall_start" "$EPOCHREALTIME")"

if [ $failures -ne 0 ]; then
    echo "FAIL unit: $failures of ${#selected[@]} tests failed"
    exit 1
fi
echo "PASS unit: ${#selected[@]} tests"
