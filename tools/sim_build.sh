#!/usr/bin/env bash
# Bench compiled once for many runs: sim_build.sh DIR TOP FILE...
# poppy's verilate mode builds DIR/bench, and tools/sim_bench.sh runs it. The
# kit's SRAM model is read in its functional form and the cell models as a
# library. --poppy-lenient lets the cell library's unnamed UDP instances in.
set -uo pipefail

if [ $# -lt 3 ]; then
  echo "sim-build: usage: sim_build.sh DIR TOP FILE..." >&2
  exit 2
fi
dir=$1
top=$2
shift 2

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog
threads=${SIM_THREADS:-2}

command -v poppy > /dev/null || { echo "sim-build: poppy is not installed" >&2; exit 2; }
for file in "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" "$cells/sg13g2_stdcell.v" "$@"; do
  [ -f "$file" ] || { echo "sim-build: no file $file" >&2; exit 2; }
done

mkdir -p "$dir"
rm -rf "$dir/obj" "$dir/bench"
args=(verilate --poppy-lenient --binary --timing --timescale 1ns/1ps
      -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL
      --top-module "$top" --Mdir "$dir/obj" -o bench -j "$threads"
      --x-initial unique --x-assign unique
      "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"
      "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
      -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v")

echo "poppy ${args[*]} $*" > "$dir/build.log"
poppy "${args[@]}" "$@" >> "$dir/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$dir/obj/bench" ]; then
  tail -n 20 "$dir/build.log" >&2
  echo "sim-build: the build failed (exit $status), see $dir/build.log" >&2
  exit 1
fi
ln -s obj/bench "$dir/bench"
