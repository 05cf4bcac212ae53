#!/bin/bash
# Build and run the clocking unit bench
# Usage: run.sh [verilator|icarus ...]

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/clocking
build=$root/build/unit/clocking
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
  echo "run.sh: FAIL, PDK_ROOT does not hold ihp-sg13g2"
  exit 1
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

simulators=("$@")
if [ ${#simulators[@]} -eq 0 ]; then
  simulators=(verilator)
fi

sources=(
  "$root/rtl/l2corr_pkg.sv"
  "$root/rtl/sync_cell.sv"
  "$root/rtl/reset_sync.sv"
  "$root/rtl/reset_stage.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/stop_ctrl.sv"
  "$root/rtl/clock_reset_ctrl.sv"
  "$root/rtl/timebase.sv"
  "$root/rtl/toggle_sync.sv"
  "$root/rtl/event_source.sv"
  "$root/rtl/gray_sync.sv"
  "$root/rtl/gap_fifo.sv"
  "$root/rtl/smp_capture.sv"
  "$root/rtl/ring_slice.sv"
  "$root/rtl/sram_ring.sv"
  "$here/clock_gate_cell.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$here/clocking_tb.sv"
)

status=0
for simulator in "${simulators[@]}"; do
  mkdir -p "$build/$simulator"
  echo "run.sh: building clocking_tb with $simulator"
  case $simulator in
    verilator)
      # Compile the model without optimization, since the build takes far longer than the run
      build_command=(verilator --binary --timing -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"
                     -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL
                     -I"$here" --top-module clocking_tb --Mdir "$build/$simulator" -o clocking_tb "${sources[@]}")
      run_command=("$build/$simulator/clocking_tb") ;;
    icarus)
      build_command=(iverilog -g2012 -DFUNCTIONAL -I"$here" -s clocking_tb -o "$build/$simulator/clocking_tb.vvp" "${sources[@]}")
      run_command=(vvp -n "$build/$simulator/clocking_tb.vvp") ;;
    *)
      echo "run.sh: unknown simulator $simulator"
      exit 2 ;;
  esac

  if ! "${build_command[@]}" > "$build/$simulator/build.log" 2>&1; then
    tail -20 "$build/$simulator/build.log"
    echo "run.sh: clocking_tb FAIL ($simulator build)"
    status=1
    continue
  fi

  echo "run.sh: running clocking_tb on $simulator"
  "${run_command[@]}" 2>&1 | tee "$build/$simulator/run.log"
  if [ "$(grep "^clocking: " "$build/$simulator/run.log" | tail -n 1)" != "clocking: PASS" ]; then
    echo "run.sh: clocking_tb FAIL ($simulator)"
    status=1
  else
    echo "run.sh: clocking_tb PASS ($simulator)"
  fi
done
exit $status
