#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."

rtl=rtl
out=build/four_state
limit=600
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl) rtl=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --timeout) limit=$2; shift 2 ;;
        *) break ;;
    esac
done
mkdir -p "$out"

# COMPILE
# The kit's own cell models stand in for the clock gate and clock mux cells.
cells=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell
iverilog -g2012 -s four_state_tb -o "$out/four_state.vvp" \
    -l "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    -l "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    -l "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$rtl"/*.sv tb/fakeram_256x64_model.sv tb/four_state_tb.sv > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    grep -m 20 "error" "$out/compile.log"
    echo "FOUR-STATE FAIL: iverilog exited with $status (log in $out/compile.log)"
    exit 1
fi

# SIMULATE
timeout "$limit" vvp -n "$out/four_state.vvp" "$@" > "$out/run.log" 2>&1
status=$?
tail -n 25 "$out/run.log"
if [ $status -eq 124 ]; then
    echo "FOUR-STATE FAIL: no verdict within $limit s"
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^FOUR-STATE PASS$" "$out/run.log" || grep -q "FOUR-STATE FAIL" "$out/run.log"; then
    echo "FOUR-STATE FAIL: see $out/run.log"
    exit 1
fi
exit 0
