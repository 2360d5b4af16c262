#!/bin/sh
# Run one model verifier

verifier=$1
name=$(basename "$verifier")
log="$verifier.log"
limit=${TIME_LIMIT:-300}

echo "model $name: running, log in $log"
start=$(date +%s)
timeout "$limit" "$verifier" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
    echo "model $name: FAIL, out of time after $limit s"
    exit 1
fi

if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "model $name: PASS, $explored ($seconds s)"
    exit 0
fi

# Report the first error message of the trace
reason=$(grep -A 2 'error trace for' "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')
echo "model $name: FAIL, ${reason:-verifier stopped with status $status} ($seconds s)"
exit 1
