#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
rtl=${RTL:-rtl}    # RTL=dir checks a copy of the RTL instead
out=build/xcheck
mkdir -p "$out"

# units, macro models and the kit's ICG cell
sources=("$rtl"/*.sv sim/*.sv "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")

iverilog -g2012 -s rdoq_xcheck_tb -o "$out/rdoq_xcheck.vvp" "${sources[@]}" tb/rdoq_xcheck_tb.sv
vvp -n "$out/rdoq_xcheck.vvp" "$@" | tee "$out/xcheck.log"

grep -qx 'XCHECK PASS' "$out/xcheck.log" && ! grep -q 'XCHECK FAIL' "$out/xcheck.log"
