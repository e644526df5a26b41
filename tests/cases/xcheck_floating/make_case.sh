#!/bin/bash
# Leaves the data input of the slice's push_valid register open, so wu_valid turns unknown.
set -e
out=$2
mkdir -p "$(dirname "$out")"
perl -0pe 's/(\\u_data\.push_valid\$_\w+\s+\([^;]*?)\.D\([^()]*\)/$1.D()/s' "$1" > "$out"
if cmp -s "$1" "$out"; then echo "no register u_data.push_valid in $1"; exit 1; fi
