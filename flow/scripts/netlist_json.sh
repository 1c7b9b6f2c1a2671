#!/bin/bash
# usage: flow/scripts/netlist_json.sh NETLIST JSON LIBERTY...
set -euo pipefail
netlist=$1
json=$2
shift 2
script=$(mktemp)
trap 'rm -f "$script"' EXIT
for liberty in "$@"; do
    echo "read_liberty -lib $liberty" >> "$script"
done
echo "read_verilog $netlist" >> "$script"
echo "write_json $json" >> "$script"
yosys -q -s "$script"
