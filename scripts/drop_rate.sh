#!/bin/bash
# Drop walk drain rate

set -euo pipefail
cd "$(dirname "$0")/.."

out=${DROP_RATE_DIR:-build/drop_rate}
jobs=${DROP_RATE_JOBS:-3}
walks=("$@")
if [ ${#walks[@]} -eq 0 ]; then
    walks=(4 8 16)
fi
loads=("no dequeue load" "80% dequeue load")

fail() {
    echo "drop rate: FAIL: $*"
    exit 1
}

# Read the design's and the bench's files
period=$(jq -er '.clocks[0].period_ns' design.json)
mapfile -t design_files < <(jq -er '.files[]' design.json)
mapfile -t bench_files < <(jq -er '.bench.files[]' design.json)
bench_top=$(jq -er '.bench.top' design.json)
mkdir -p "$out"

# Model the kit clock gate
# The kit's own model is a UDP, so the gate is written here as the latch and AND
# that it describes.
cat > "$out/clock_gate.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (
    output logic GCLK,
    input  logic CLK,
    input  logic ENA,
    input  logic SE
);
    logic enable_latched;
    always_latch if (!CLK) enable_latched = ENA | SE;
    assign GCLK = CLK & enable_latched;
endmodule
EOF

declare -A rate
for count in "${walks[@]}"; do
    folder=$out/walks_$count
    rm -rf "$folder"
    mkdir -p "$folder"

    # Set the default of DROP_WALKS in a copy of the slice
    sed -E "s/^(    parameter int DROP_WALKS = )4$/\1$count/" rtl/slice/qm_slice.sv > "$folder/qm_slice.sv"
    grep -qx "    parameter int DROP_WALKS = $count" "$folder/qm_slice.sv" \
        || fail "DROP_WALKS $count: no default of 4 to replace in rtl/slice/qm_slice.sv"
    sources=()
    for file in "${design_files[@]}"; do
        if [ "$file" = rtl/slice/qm_slice.sv ]; then
            sources+=("$folder/qm_slice.sv")
        else
            sources+=("$file")
        fi
    done

    # Build the bench
    echo "drop rate: DROP_WALKS $count: building the bench in $folder"
    verilator --binary -j "$jobs" -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
        --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --output-groups 4 --output-split-cfuncs 1000 --x-initial unique --x-assign unique \
        --Mdir "$folder/obj" --top-module "$bench_top" -o bench -Itb -Imodel -Irtl/common -Irtl/slice -Irtl/top \
        "$out/clock_gate.sv" rtl/memory/fakeram7_256x32.sv rtl/memory/fakeregfile_128x64.sv \
        "${sources[@]}" "${bench_files[@]}" > "$folder/build.log" 2>&1 \
        || fail "DROP_WALKS $count: the bench does not build, see $folder/build.log"

    # Run the drain step
    echo "drop rate: DROP_WALKS $count: running test=shallow with +drain_rate"
    "$folder/obj/bench" +verilator+seed+1 +test=shallow +drain_rate +period_ns="$period" > "$folder/run.log" 2>&1 \
        || fail "DROP_WALKS $count: the run stopped with an error, see $folder/run.log"
    grep -q "^BENCH PASS" "$folder/run.log" || fail "DROP_WALKS $count: no BENCH PASS in $folder/run.log"

    # Take the result lines
    for load in "${loads[@]}"; do
        line=$(grep "^DRAIN RATE $load: " "$folder/run.log" || true)
        [ -n "$line" ] || fail "DROP_WALKS $count: no result line for $load in $folder/run.log"
        echo "drop rate: DROP_WALKS $count: $line"
        figures=$(sed -nE 's/.*: ([0-9]+) cells in [0-9]+ packets freed in ([0-9]+) cycles \(\+-([0-9]+)\), ([0-9]+\.[0-9]+) cells per cycle;.*/\1 \2 \3 \4/p' <<< "$line")
        [ -n "$figures" ] || fail "DROP_WALKS $count: cannot read the rate in: $line"
        rate[$count,$load]=$(awk '{printf "%s (%.2f to %.2f)", $4, $1 / ($2 + $3), $1 / ($2 - $3)}' <<< "$figures")
    done
done

# Print the table
echo
printf "%-12s %-22s %-22s\n" "DROP_WALKS" "${loads[0]}" "${loads[1]}"
for count in "${walks[@]}"; do
    printf "%-12s %-22s %-22s\n" "$count" "${rate[$count,${loads[0]}]}" "${rate[$count,${loads[1]}]}"
done
echo "drop rate: cells freed per cycle by the walks of lane 0, timed on the drop counter (range from its polling interval)"
