#!/bin/bash
# Start of the change in metal
# Usage: eco/check_start.sh DEF KEY SUMS
# Stops with status 1 unless DEF has the SHA-256 that SUMS records for KEY,
# release 1.5's final DEF of that top from run r15-release-3.
set -euo pipefail
def=$1; key=$2; sums=$3
expected=$(awk -v key="$key" '$2 == key { print $1 }' "$sums")
if [ -z "$expected" ]; then
  echo "start: FAIL, $sums records no SHA-256 for $key"
  exit 1
fi
actual=$(sha256sum "$def" | cut -d' ' -f1)
if [ "$actual" != "$expected" ]; then
  echo "start: FAIL, $def has SHA-256 $actual, release 1.5's $key has $expected"
  exit 1
fi
echo "start: $def equals release 1.5's $key (SHA-256 ${actual:0:16})"
