#!/usr/bin/env bash
# One run of a bench that tools/sim_build.sh built: sim_bench.sh BENCH [+PLUSARG...]
# The binary's own closing report (its $finish notice and run statistics) is
# dropped, so that only the bench's lines and any other message remain. The
# random start of unset registers takes seed 1, as the sign-off bench does.
# Output is line-buffered, so that a run stopped by a time-out keeps its last
# lines.
set -uo pipefail

if [ $# -lt 1 ]; then
  echo "sim-bench: usage: sim_bench.sh BENCH [+PLUSARG...]" >&2
  exit 2
fi
bench=$1
shift
[ -x "$bench" ] || { echo "sim-bench: no bench $bench" >&2; exit 2; }

stdbuf -oL "$bench" +verilator+seed+1 "$@" 2>&1 \
  | grep --line-buffered -v -E '^- (S i m u l a t i o n   R e p o r t: |Verilator: |[^ ]+:[0-9]+: Verilog \$finish$)'
status=${PIPESTATUS[0]}
exit "$status"
