#!/usr/bin/env bash
# Prove one mutant of the RTL equal to the unchanged RTL
#   scripts/mutant_equiv.sh PATCH OUT
# The Makefile exports SYNTH_RUN, LEC_RUN, RTL_FILES, SYNTH_LIBS, SYNTH_LEFS and THREADS.
#
# The lines of PATCH before the diff may name the unit to compare and the
# unchanged modules that both designs keep as boxes:
#   Unit: txenc_ilv clk rst_n       (module, clock input, reset input)
#   Boxes: txenc_ilv_cfg txenc_sram
# Without a Unit line the whole design is compared.
#
# Where the equivalence checker does not pass, Proof lines may name proof
# harnesses, each with the modules of which it takes the mutant's copy, and a
# Depth line the induction depth (2 by default):
#   Proof: tests/cases/mutants/mutant_28_proof.sv txenc_ilv_wmerge
# A harness instantiates each named module both as it is and with the suffix
# _mutant, and asserts that the two agree. Every name of its list, module or
# macro, takes the suffix in the mutant's copies. Each harness is proved by
# k-induction with SymbiYosys within PROOF_WALL seconds (1800 by default), and
# the mutant passes only if all are proved.
set -euo pipefail

patch_file=$(realpath "$1")
out=$2
name=$(basename "$patch_file" .patch)

for variable in SYNTH_RUN LEC_RUN RTL_FILES SYNTH_LIBS SYNTH_LEFS THREADS; do
  if [ -z "${!variable:-}" ]; then
    echo "$name: FAIL ($variable is not set)"
    exit 1
  fi
done

# Unit and boxes from the patch header
header=$(sed -n '/^diff \|^--- /q;p' "$patch_file")
unit_line=$(sed -n 's/^Unit: *//p' <<< "$header")
boxes=$(sed -n 's/^Boxes: *//p' <<< "$header")
proof_lines=$(sed -n 's/^Proof: *//p' <<< "$header")
depth=$(sed -n 's/^Depth: *//p' <<< "$header")
if [ -n "$unit_line" ]; then
  read -r unit clock reset <<< "$unit_line"
  if [ -z "${reset:-}" ]; then
    echo "$name: FAIL (the Unit line needs a module, a clock and a reset)"
    exit 1
  fi
else
  unit=txenc
  clock="core_clk apb_clk"
  reset="core_rst_n apb_rst_n"
fi

rm -rf "$out"
mkdir -p "$out/src"

# Mutated copy of the RTL
mutant_files=()
for file in $RTL_FILES; do
  mkdir -p "$out/src/$(dirname "$file")"
  cp "$file" "$out/src/$file"
  mutant_files+=("$out/src/$file")
done
if ! patch -d "$out/src" -p1 --no-backup-if-mismatch < "$patch_file" > "$out/patch.log" 2>&1; then
  cat "$out/patch.log"
  echo "$name: FAIL (the patch does not apply to this RTL)"
  exit 1
fi
if ! grep -q '^patching file' "$out/patch.log"; then
  echo "$name: FAIL (the patch changes no file)"
  exit 1
fi

# A box stands for its module in both designs, so the mutant must leave it alone
for module in $boxes; do
  if ! cmp -s "rtl/$module.sv" "$out/src/rtl/$module.sv"; then
    echo "$name: FAIL (the boxed module $module is changed by the patch)"
    exit 1
  fi
done

# Synthesis of the mutant and of the unchanged RTL, at the slow corner
# A unit gets no clock and is built for area. The functional constraints name
# only the top's ports, and an untimed netlist stays close to the RTL, which
# keeps the proof short (a timed one of mutant 10 ran out of time).
sdc=flow/txenc_func.sdc
if [ "$unit" != txenc ]; then
  sdc="$out/unit.sdc"
  echo "# $unit: no clock, built for area" > "$sdc"
fi
export SYNTH_THREADS="$THREADS" SYNTH_TOP="$unit" SYNTH_SDC="$sdc" SYNTH_BLACKBOX="$boxes"
export SYNTH_LIBS SYNTH_LEFS

synthesize() {
  export SYNTH_OUT="$out/$1" SYNTH_FILES="$2"
  if ! eval "$SYNTH_RUN" > "$out/$1.log" 2>&1; then
    tail -n 30 "$out/$1.log"
    echo "$name: FAIL (synthesis of the $1 design failed)"
    exit 1
  fi
}

start=$(date +%s)
synthesize synth "${mutant_files[*]}"
synth_seconds=$(( $(date +%s) - start ))
synthesize unchanged "$RTL_FILES"

# The same sources and settings give the same netlist, so an unchanged one means
# that the mutation lies outside the unit or synthesis removed it
if cmp -s "$out/synth/txenc.v" "$out/unchanged/txenc.v"; then
  echo "$name: FAIL (the mutant's netlist equals the unchanged one, nothing is compared)"
  exit 1
fi

# Equivalence of the mutant's netlist with the unchanged RTL
start=$(date +%s)
status=0
# shellcheck disable=SC2086
LEC_THREADS="$THREADS" LEC_TOP="$unit" LEC_CLOCKS="$clock" LEC_RESETS="$reset" LEC_BLACKBOX="$boxes" \
  $LEC_RUN "$out/lec" "$out/synth/txenc.v" "$out/synth/stages" \
  $SYNTH_LIBS -- $RTL_FILES > "$out/equivalence.log" 2>&1 || status=$?
lec_seconds=$(( $(date +%s) - start ))
{ grep -v 'is at work' "$out/equivalence.log" || true; } | tail -n 2

echo "$name: unit $unit, $(wc -w <<< "$boxes") boxed modules, synthesis ${synth_seconds} s, equivalence ${lec_seconds} s"
if [ "$status" -eq 0 ]; then
  echo "$name: PASS (proved equal to the RTL)"
  exit 0
fi
checker_exit=$(grep -o 'exit [0-9]*' "$out/equivalence.log" | tail -n 1 | grep -o '[0-9]*' || true)
if [ -z "$proof_lines" ]; then
  echo "$name: FAIL (not proved equal to the RTL, see $out/equivalence.log)"
  exit 1
fi
echo "$name: the equivalence checker did not pass (exit ${checker_exit:-unknown}), so the open proof stands in"

# Open proof: each harness with the unchanged RTL and the mutant's renamed copies.
# The RTL's own concurrent assertions are taken out, since they check the
# design's inputs in simulation and the harnesses leave their inputs free.
strip_assertions() {
  python3 - "$1" "$2" "$3" <<'PY'
import re, sys
source, target, names = sys.argv[1], sys.argv[2], sys.argv[3].split()
text = open(source).read()
text = re.sub(r"^[ \t]*\w+[ \t]*:[ \t]*assert property[ \t]*\(.*?\);[ \t]*\n", "", text, flags=re.S | re.M)
for name in names:
    text = re.sub(r"\b%s\b" % re.escape(name), name + "_mutant", text)
open(target, "w").write(text)
PY
}

proof_status=0
while read -r harness proof_modules; do
  top=$(basename "$harness" .sv)
  proof="$out/proof/$top"
  mkdir -p "$proof/src"
  sources=()
  for file in $RTL_FILES; do
    strip_assertions "$file" "$proof/src/$(basename "$file")" ""
    sources+=("src/$(basename "$file")")
  done
  for module in $proof_modules; do
    if [ -f "$out/src/rtl/$module.sv" ]; then
      strip_assertions "$out/src/rtl/$module.sv" "$proof/src/${module}_mutant.sv" "$proof_modules"
      sources+=("src/${module}_mutant.sv")
    fi
  done
  cp "$harness" "$proof/src/"
  sources+=("src/$top.sv")

  {
    echo "[options]"
    echo "mode prove"
    echo "depth ${depth:-2}"
    echo "timeout ${PROOF_WALL:-1800}"
    echo
    echo "[engines]"
    echo "smtbmc yices"
    echo
    echo "[script]"
    echo "read_slang --top $top ${sources[*]#src/}"
    echo "prep -top $top"
    echo "async2sync"
    echo
    echo "[files]"
    printf '%s\n' "${sources[@]}"
  } > "$proof/$top.sby"

  start=$(date +%s)
  status=0
  (cd "$proof" && sby -f "$top.sby" < /dev/null) > "$proof.log" 2>&1 || status=$?
  proof_seconds=$(( $(date +%s) - start ))
  if [ "$status" -eq 0 ] && grep -q 'DONE (PASS' "$proof.log"; then
    echo "$name: $top proved by k-induction, depth ${depth:-2}, ${proof_seconds} s"
  else
    grep 'summary: \|DONE' "$proof.log" | sed 's/^SBY [0-9:]* //' | tail -n 4
    echo "$name: $top not proved after ${proof_seconds} s, see $proof.log"
    proof_status=1
  fi
done <<< "$proof_lines"

if [ "$proof_status" -ne 0 ]; then
  echo "$name: FAIL (neither the equivalence checker nor the open proof passed)"
  exit 1
fi
echo "$name: PASS (proved equal to the RTL by the open proof)"
