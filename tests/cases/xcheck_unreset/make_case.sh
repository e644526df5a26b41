#!/bin/bash
# Drops the reset of the pending acknowledges in the egress, so cl_rcl_ack stays unknown.
set -e
out=$2
mkdir -p "$(dirname "$out")"
sed '/ack_pending *<= 4.h0;/d' "$1" > "$out"
if cmp -s "$1" "$out"; then echo "no reset of ack_pending in $1"; exit 1; fi
