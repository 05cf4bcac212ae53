#!/bin/bash
# Build and run the control unit benches

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/control
build=$root/build/unit/control
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
  echo "run.sh: FAIL, PDK_ROOT does not hold ihp-sg13g2"
  exit 1
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

benches=()
plusargs=()
for argument in "$@"; do
  case $argument in
    +*) plusargs+=("$argument") ;;
    *) benches+=("$argument") ;;
  esac
done
if [ ${#benches[@]} -eq 0 ]; then
  benches=(ctx_store product_buffer scheduler)
fi

status=0
for bench in "${benches[@]}"; do
  case $bench in
    ctx_store)
      sources=("$here/control_ctx_memory.sv" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v") ;;
    product_buffer)
      sources=("$here/control_prod_memory.sv" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v") ;;
    scheduler)
      sources=() ;;
    *)
      echo "run.sh: unknown bench $bench"
      exit 2 ;;
  esac

  # Compile the model without optimization, since the build takes far longer than the run
  echo "run.sh: building $bench"
  mkdir -p "$build/$bench"
  if ! verilator --binary --timing -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
      -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module ${bench}_tb --Mdir "$build/$bench" -o ${bench}_tb \
      "$root/rtl/l2corr_pkg.sv" "$root/rtl/$bench.sv" "${sources[@]}" "$here/${bench}_tb.sv" \
      > "$build/$bench/build.log" 2>&1; then
    tail -20 "$build/$bench/build.log"
    echo "run.sh: $bench FAIL (build)"
    status=1
    continue
  fi

  echo "run.sh: running $bench ${plusargs[*]:-}"
  "$build/$bench/${bench}_tb" "${plusargs[@]}" | tee "$build/$bench/run.log"
  if [ "$(grep "^$bench: " "$build/$bench/run.log" | tail -n 1)" != "$bench: PASS" ]; then
    echo "run.sh: $bench FAIL"
    status=1
  else
    echo "run.sh: $bench PASS"
  fi
done
exit $status
