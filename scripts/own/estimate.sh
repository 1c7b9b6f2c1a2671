#!/usr/bin/env bash
# usage: scripts/own/estimate.sh [tile|top ...]
# Netlists and SPEF with wires estimated from placement, written to
# build/own/estimate, for flat runs before the levels are routed.
set -u

here=$(dirname "$0")
out=${OWN_OUT:-build/own}/estimate
mkdir -p "$out" "${OWN_OUT:-build/own}/logs"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
tile_db=${OWN_EST_TILE_DB:-build/tile/placed.odb}
top_db=${OWN_EST_TOP_DB:-build/top/placed.odb}
tile_views=${OWN_EST_TILE_VIEWS:-build/tile/abstract}

status=0
for level in ${@:-tile top}; do
    case $level in
        tile) database=$tile_db; module=irc_tile; macro_libs=""; settings=flow/tile/settings_cts.tcl ;;
        top) database=$top_db; module=irc_top; macro_libs=$tile_views/irc_tile_ss.lib; settings=flow/top/settings_cts.tcl ;;
        *) echo "unknown level $level"; exit 2 ;;
    esac
    if [ ! -f "$database" ]; then
        echo "$level: no database $database"
        status=1
        continue
    fi
    rm -f "$out/$module.v" "$out/$module.spef"
    OWN_DB=$database OWN_NETLIST=$out/$module.v OWN_SPEF=$out/$module.spef OWN_MACRO_LIBS=$macro_libs OWN_CTS_SETTINGS=$settings \
        /usr/bin/time -f "estimate_$level %e s, %M kB" -a -o "${OWN_OUT:-build/own}/logs/times.txt" \
        openroad -no_init -no_splash -threads "${OWN_THREADS:-4}" -exit "$here/estimate.tcl" \
        > "${OWN_OUT:-build/own}/logs/estimate_$level.log" 2>&1 || { echo "$level: estimate failed"; status=1; }
    ls -l "$out/$module.v" "$out/$module.spef" 2>/dev/null
done
exit $status
