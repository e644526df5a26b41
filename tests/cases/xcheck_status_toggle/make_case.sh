#!/bin/bash
# Takes the sender's reset off the crossing's toggle, so the status reads unknown on a netlist after minimum resets.
set -e
out=$2
mkdir -p "$(dirname "$out")"
sed "/^ *req *<= 1'b0;/d" "$1" > "$out"
if cmp -s "$1" "$out"; then echo "no reset of req in $1"; exit 1; fi
