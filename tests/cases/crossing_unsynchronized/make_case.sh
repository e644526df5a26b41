#!/bin/bash
# The receiver takes on the sender's toggle itself, not on its synchronized copy.
set -e
out=$2
mkdir -p "$(dirname "$out")"
sed 's/assign recv_take = (req_seen ^ ack)/assign recv_take = (req ^ ack)/' "$1" > "$out"
if cmp -s "$1" "$out"; then echo "no synchronized take in $1"; exit 1; fi
