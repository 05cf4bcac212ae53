#!/usr/bin/env bash
# Four-state bench runs under Icarus

set -uo pipefail

out=${ICARUS_OUT:-build/icarus}
bench=${ICARUS_BENCH:-tb/l2corr_tb.sv}
read -r -a runs <<< "${ICARUS_RUNS:-workload stop_restart stop_restart_reset}"

stop() {
  echo "icarus: FAIL $*"
  exit 1
}

# Check the runs, the tools and the kit models
[ "${#runs[@]}" -gt 0 ] || stop "no run given in ICARUS_RUNS"
for tool in iverilog vvp python3 stdbuf; do
  command -v "$tool" > /dev/null || stop "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || stop "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || stop "kit model $model not found"
done
[ -f "$bench" ] || stop "bench $bench not found"
version=$(iverilog -V 2>&1 | head -n 1)
echo "icarus: $version"

# Refuse Icarus 12 and older, which lack continue and the other constructs that the bench uses
major=$(sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' <<< "$version")
[ -n "$major" ] && [ "$major" -ge 13 ] || stop "Icarus 13 or later is needed"
mkdir -p "$out" || stop "cannot create $out"

# Take the RTL list and the first clock's period from the design description
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || stop "cannot read design.json"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
  || stop "cannot read the first clock period from design.json"

# Compile without any initial value, so every register starts at X
echo "icarus: compiling into $out/bench.vvp"
iverilog -g2012 -DFUNCTIONAL -s l2corr_tb -I tb -o "$out/bench.vvp" "${models[@]}" $files "$bench" \
  > "$out/compile.log" 2>&1 || { grep -v 'sorry\|warning' "$out/compile.log" | head -n 20; stop "compile, see $out/compile.log"; }

# Start every run, each printing its progress under its own name
run_one() {
  local run=$1
  local start=$SECONDS
  stdbuf -oL vvp -n "$out/bench.vvp" "+test=$run" "+period_ns=$period" 2>&1 \
    | tee "$out/$run.log" | grep --line-buffered -v 'readmemh' | sed -u "s/^/$run | /"
  echo "${PIPESTATUS[0]}" > "$out/$run.rc"
  echo "icarus: $run finished after $((SECONDS - start)) s"
}

for run in "${runs[@]}"; do
  rm -f "$out/$run.rc" "$out/$run.log"
  echo "icarus: starting $run"
  run_one "$run" &
done
wait

# Judge each run
failed=0
for run in "${runs[@]}"; do
  log=$out/$run.log
  rc=$(cat "$out/$run.rc" 2> /dev/null || echo missing)
  verdict=PASS
  if [ "$rc" != 0 ]; then
    verdict="FAIL (vvp exit $rc)"
  elif grep -q 'BENCH FAIL\|VVP ERROR\|Segmentation\|internal error' "$log"; then
    verdict="FAIL ($(grep -m 1 'BENCH FAIL\|VVP ERROR\|Segmentation\|internal error' "$log"))"
  elif ! grep -q 'control outputs checked for X and Z' "$log"; then
    verdict="FAIL (no report of the unknown-value check)"
  elif [ "$(grep 'BENCH PASS\|BENCH FAIL' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    verdict="FAIL (no BENCH PASS)"
  fi
  [ "$verdict" = PASS ] || failed=1
  echo "icarus: $run $verdict, $(grep -o 'checked for X and Z on .*' "$log" | head -n 1)"
done

[ "$failed" -eq 0 ] || stop "at least one run failed, logs in $out"
echo "icarus: PASS, ${#runs[@]} run(s) clean"
