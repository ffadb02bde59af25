#!/usr/bin/env bash
# Build and run the bring-up test: tests/smoke/run.sh
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${SMOKE_BUILD:-build/rtl/smoke}
mkdir -p "$out"
kit=$FLOW_HOME/platforms/asap7/verilog
for shape in 256x128 256x64; do
  sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' "$kit/fakeram_$shape.v" > "$out/fakeram_$shape.v"
done
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --assert -j "${THREADS:-4}" \
  --top-module smoke_tb -Irtl --Mdir "$out/obj" -o smoke_tb \
  rtl/drongo_ce_pkg.sv $(ls rtl/*.sv | grep -v pkg) tests/unit/icg_model.sv \
  models/fakeram7_64x256.sv "$out"/fakeram_256x128.v "$out"/fakeram_256x64.v tests/smoke/smoke_tb.sv \
  > "$out/build.log" 2>&1 || { grep -E "%Error" "$out/build.log" | head -20; exit 1; }
"$out/obj/smoke_tb" "$@" | tee "$out/run.log"
grep -q "^SMOKE PASS" "$out/run.log" && ! grep -qE "SMOKE FAIL|%Error" "$out/run.log"
