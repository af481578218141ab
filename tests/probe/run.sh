#!/usr/bin/env bash
# builds and runs the latency and correlator probe; run from anywhere
set -euo pipefail
cd "$(dirname "$0")/../.."

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=${PROBE_OUT:-build/probe}
design=${PROBE_DESIGN:-designs/baq_top.json}
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
model=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["model"])' "$design")
mkdir -p "$out"

verilator --binary --timing -DFUNCTIONAL -Wno-fatal --build-jobs 4 \
  --top-module baq_probe_tb -Mdir "$out/obj" -o baq_probe \
  $rtl \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/models/sg13g2_slgcp_1.v \
  "$model" tests/probe/baq_probe_tb.sv > "$out/build.log" 2>&1

"$out/obj/baq_probe" +period_ns=8.7 | tee "$out/probe.log"
grep -q "^PROBE PASS" "$out/probe.log"
