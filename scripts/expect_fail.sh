#!/usr/bin/env bash
# Self-test of an own check: runs the check on a spoiled input and passes only when the
# check exits non-zero and prints the expected failure line.
# Usage: scripts/expect_fail.sh 'PATTERN' command [args...]
set -uo pipefail
pattern=$1
shift
output=$("$@" 2>&1)
status=$?
printf '%s\n' "$output" | grep -E 'FAIL|self-test' | tail -8
if (( status == 0 )); then
  echo "self-test: FAIL, the check passed a spoiled input: $*"
  exit 1
fi
if ! printf '%s\n' "$output" | grep -Eq "$pattern"; then
  echo "self-test: FAIL, the check failed without the expected line /$pattern/: $*"
  exit 1
fi
echo "self-test: PASS, the check failed on its spoiled input as expected"
