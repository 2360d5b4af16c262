#!/bin/bash
# Project check runner

name=$1
seconds=$2
shift 2
log_dir=${CHECK_DIR:-build/own}/logs
log=$log_dir/$name.log
mkdir -p $log_dir

# Run the check under its time limit
timeout --kill-after=30 "$seconds" "$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
last=$(grep -a -v '^[[:space:]]*$' "$log" | tail -n 1)

# Judge the exit code and the last line
# A check passes only on exit code 0 with "PASS name" as its last line, so a
# script that dies quietly or prints no verdict fails here.
if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    echo "FAIL $name timed out after $seconds s" | tee -a "$log"
    exit 1
fi
if [ "$status" -eq 126 ] || [ "$status" -eq 127 ]; then
    echo "FAIL $name could not start $1" | tee -a "$log"
    exit 1
fi
if [ "$status" -ne 0 ]; then
    case "$last" in
        "FAIL $name "*) ;;
        *) echo "FAIL $name stopped with exit code $status" | tee -a "$log" ;;
    esac
    exit 1
fi
case "$last" in
    "PASS $name "*) exit 0 ;;
esac
echo "FAIL $name ended without a verdict" | tee -a "$log"
exit 1
