#!/bin/bash
# Takes the ring's reset off the status echo, so the status reads unknown on a netlist after minimum resets.
set -e
out=$2
mkdir -p "$(dirname "$out")"
sed 's/ECHO_RESET && !recv_rst_n/1'"'"'b0/' "$1" > "$out"
if cmp -s "$1" "$out"; then echo "no echo reset in $1"; exit 1; fi
