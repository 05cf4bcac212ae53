#!/usr/bin/env bash
# Engine, ring reader and code generator unit benches
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/engine
jobs=${JOBS:-4}
mkdir -p "$out"
cd "$root"

rtl="rtl/l2corr_pkg.sv rtl/p_code_step.sv rtl/ca_code_step.sv rtl/lane_sum.sv rtl/engine.sv"
reader="rtl/ring_band_reader.sv rtl/ring_reader.sv rtl/corr_core.sv"
bench=tests/unit/engine
failed=0

build() {
  local top=$1
  shift
  echo "building $top"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
    -Mdir "$out/$top" --top-module "$top" "$@" > "$out/$top.build.log" 2>&1
}

run() {
  local top=$1
  shift
  echo "running $top $*"
  if "$out/$top/V$top" "$@" > "$out/$top.run.log" 2>&1 && tail -n 20 "$out/$top.run.log" | grep -q "^BENCH PASS"; then
    grep -E "^(blocks|products|P |C/A|X1|X2)" "$out/$top.run.log" || true
    echo "  pass"
  else
    tail -n 20 "$out/$top.run.log"
    echo "  FAIL, log in $out/$top.run.log"
    failed=1
  fi
}

build code_tb rtl/p_code_step.sv rtl/ca_code_step.sv $bench/code_tb.sv
run code_tb

build engine_tb $rtl $bench/engine_reference.sv $bench/engine_tb.sv
run engine_tb +blocks=3000
run engine_tb +blocks=1500 +channels=1
run engine_tb +blocks=2000 +grant=30
run engine_tb +blocks=3000 +verilator+seed+11

build corr_core_tb $rtl $reader $bench/engine_reference.sv $bench/corr_core_tb.sv
run corr_core_tb +blocks=3000
run corr_core_tb +blocks=1000 +channels=1
run corr_core_tb +blocks=1500 +channels=3 +grant=30
run corr_core_tb +blocks=3000 +verilator+seed+23

if [ "$failed" -ne 0 ]; then
  echo "engine unit benches FAILED"
  exit 1
fi
echo "engine unit benches passed"
