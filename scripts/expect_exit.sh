#!/usr/bin/env bash
# Expected exit status
# Run a command and pass only when it ends with the given exit status.
expected=${1:?usage: expect_exit.sh STATUS COMMAND...}
shift
status=0
"$@" || status=$?
if [ "$status" -ne "$expected" ]; then
    echo "expect exit: '$1' ended with exit status $status, where $expected was expected"
    exit 1
fi
echo "expect exit: '$1' ended with exit status $status, as expected"
