#!/usr/bin/env bash
# Engine, ring reader and code generator unit benches
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/unit/engine}
package=${PACKAGE:-rtl/l2corr_pkg.sv}
jobs=${JOBS:-2}
mkdir -p "$out"
cd "$root"

rtl="$package rtl/p_code_step.sv rtl/ca_code_step.sv rtl/lane_sum.sv rtl/engine.sv"
reader="rtl/ring_band_reader.sv rtl/ring_reader.sv rtl/corr_core.sv"
bench=tests/unit/engine
failed=0
count=0

build() {
  local top=$1
  shift
  echo "building $top"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "$jobs" -I$bench \
      -Mdir "$out/$top" --top-module "$top" "$@" > "$out/$top.build.log" 2>&1; then
    tail -n 20 "$out/$top.build.log"
    echo "  FAIL, build of $top, log in $out/$top.build.log"
    exit 1
  fi
}

run() {
  local top=$1
  shift
  count=$((count + 1))
  local log=$out/$top.$count.log
  echo "running $top $*"
  if "$out/$top/V$top" "$@" > "$log" 2>&1 && tail -n 40 "$log" | grep -q "^BENCH PASS"; then
    grep -E "^(blocks|products|busy|swap idle longest|bridge|P |C/A|X1|X2)" "$log" || true
    echo "  pass"
  else
    tail -n 20 "$log"
    echo "  FAIL, log in $log"
    failed=1
  fi
}

build code_tb rtl/p_code_step.sv rtl/ca_code_step.sv $bench/code_tb.sv
run code_tb

build engine_tb $rtl $bench/engine_reference.sv $bench/engine_tb.sv
run engine_tb +blocks=3000
run engine_tb +blocks=1500 +channels=1
run engine_tb +blocks=2000 +grant=30
run engine_tb +blocks=3000 +grant=100 +verilator+seed+11
run engine_tb +blocks=1500 +grant=100 +channels=1 +verilator+seed+3

build corr_core_tb $rtl $reader $bench/engine_reference.sv $bench/corr_core_tb.sv
run corr_core_tb +blocks=3000
run corr_core_tb +blocks=3000 +other=100 +verilator+seed+5
run corr_core_tb +blocks=1000 +channels=1 +pin=1
run corr_core_tb +blocks=1500 +channels=2 +pin=1 +other=100
run corr_core_tb +blocks=1500 +channels=4 +pin=1 +verilator+seed+9
run corr_core_tb +blocks=1500 +channels=3 +grant=30 +swap_limit=0
run corr_core_tb +blocks=3000 +grant=90 +verilator+seed+23

if [ "$failed" -ne 0 ]; then
  echo "engine unit benches FAILED"
  exit 1
fi
echo "engine unit benches passed"
