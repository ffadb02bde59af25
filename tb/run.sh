#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run it: tb/run.sh [RUN ...]
set -euo pipefail
cd "$(dirname "$0")/.."

# Each stream count builds in its own folder; 6 is the design's own
streams=${NUM_STREAMS:-6}
case "$streams" in
  6|7|8|9|10|11|12) ;;
  *) echo "NUM_STREAMS=$streams: the design allows 6 to 12" >&2; exit 2 ;;
esac
out=${TB_BUILD:-build/tb}
defines=()
if [ "$streams" != 6 ]; then
  out="${out}_streams$streams"
  defines=(+define+TB_NUM_STREAMS="$streams")
fi
runs=(workload latency misaligned faults unserviced full_tables reorder reset_core reset_ring ring long_latency fence)
if [ $# -gt 0 ]; then runs=("$@"); fi
seed=${SEED:-1}
threads=${THREADS:-3}

# Plain models of the two kit RAMs: a write replaces the row, the read shows the old row
mkdir -p "$out/models" "$out/logs"
for shape in 256x128 256x64; do
  bits=${shape#*x}
  cat > "$out/models/fakeram_$shape.sv" <<MODEL
module fakeram_$shape (
  output logic [$((bits - 1)):0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [$((bits - 1)):0] wd_in,
  input  logic clk,
  input  logic ce_in
);
  logic [$((bits - 1)):0] mem [0:255];
  always_ff @(posedge clk)
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
endmodule
MODEL
done

mapfile -t rtl < <(python3 scripts/rtl_files.py)
inc=()
while read -r dir; do [ -n "$dir" ] && inc+=("-I$dir"); done < <(python3 scripts/rtl_files.py --include)

rm -f "$out/obj/drongo_ce_tb"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
  --top-module drongo_ce_tb -Itb "${inc[@]}" --Mdir "$out/obj" -o drongo_ce_tb "${defines[@]}" \
  tests/unit/icg_model.sv models/*.sv "$out"/models/*.sv "${rtl[@]}" tb/drongo_ce_tb_pkg.sv tb/drongo_ce_tb.sv \
  > "$out/logs/build.log" 2>&1 || { tail -30 "$out/logs/build.log"; exit 1; }

status=0
total=0
echo "seed $seed, NUM_STREAMS $streams"
for run in "${runs[@]}"; do
  start=$(date +%s%N)
  "$out/obj/drongo_ce_tb" +test="$run" +seed="$seed" +period_ns=1 > "$out/logs/$run.log" 2>&1 || true
  seconds=$(awk -v a="$start" -v b="$(date +%s%N)" 'BEGIN { printf "%.2f", (b - a) / 1e9 }')
  total=$(awk -v a="$total" -v b="$seconds" 'BEGIN { printf "%.2f", a + b }')
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/logs/$run.log" | tail -1 || true)
  [ -z "$verdict" ] && verdict="BENCH FAIL: no verdict"
  printf "%-14s %6.2f s  %s\n" "$run" "$seconds" "$verdict"
  grep -h "^FIGURE" "$out/logs/$run.log" | sed 's/^/               /' || true
  case "$verdict" in "BENCH PASS") ;; *) status=1 ;; esac
done
printf "total          %6.2f s\n" "$total"
exit $status
