#!/bin/sh
# -----------------------------------------------------------------------------
# expect_fail.sh : run a check on a bad input; it must fail and say why
# -----------------------------------------------------------------------------
# usage: expect_fail.sh NAME LOG COMMAND...
# The check must exit non-zero and print a line with FAIL. A check that
# passes, or that stops without a FAIL line (a crash), fails here.
name=$1
log=$2
shift 2
if "$@" > "$log" 2>&1; then
    echo "FAIL case $name: the check passed ($log)"
    exit 1
fi
if ! grep -q "FAIL" "$log"; then
    echo "FAIL case $name: the check stopped without a FAIL line ($log)"
    tail -5 "$log"
    exit 1
fi
echo "case $name: failed as it should"
grep -m3 "FAIL" "$log" | sed 's/^/    /'
