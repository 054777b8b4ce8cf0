#!/bin/sh
# Region table widening (lsg_region_widening.sv) around the sign-off bench's runs that queue STARTs.
# RTL=DIR takes the design from another copy of rtl/ (a mutant, say).
set -e
rtl=${RTL:-rtl}
out=build/hs/region_widening
mkdir -p $out

python3 -c 'import sys; sys.path.insert(0, "scripts"); import cell_models; print("`timescale 1ns/1ps"); print(cell_models.sequential_model("ICGx2_ASAP7_75t_R"))' > $out/cells.v

if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module lsg_region_widening --build-jobs 4 -Mdir $out/obj \
  $rtl/common/lsg_pkg.sv $rtl/common/lsg_sync.sv $rtl/common/lsg_reset_sync.sv $rtl/common/lsg_clock_gate.sv $out/cells.v \
  $rtl/tile/*.sv $rtl/top/*.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x34.sv \
  tb/lsg_tb.sv tests/cases/lsg_region_widening.sv > $out/build.log 2>&1; then
  tail -20 $out/build.log
  echo "region widening: FAIL, the case does not build (see $out/build.log)"
  exit 1
fi

# Each run must pass the bench and load the cover and the younger box on a START at least once.
status=0
for name in region_table cover_generations cover_liveness narrowing_holds_younger workload; do
  args=$(grep "^+test=$name\( \|$\)" tb/runs.txt || echo "+test=$name")
  $out/obj/Vlsg_region_widening $args +period_ns=0.943 > $out/$name.log 2>&1 || true
  bench=$(grep '^BENCH' $out/$name.log | tail -1)
  widening=$(grep '^WIDENING [0-9]' $out/$name.log | tail -1)
  echo "$name: ${bench:-no BENCH line}; ${widening:-no WIDENING line}"
  case "$widening" in
    "WIDENING 0 "*|*" and 0 younger"*|"") status=1 ;;
    *", 0 misses") ;;
    *) status=1 ;;
  esac
  if [ "$bench" != "BENCH PASS" ] || grep -q 'WIDENING MISS\|%Error' $out/$name.log; then
    grep -E 'WIDENING MISS|%Error' $out/$name.log | head -5
    status=1
  fi
done
if [ $status -ne 0 ]; then
  echo "region widening: FAIL, see $out"
  exit 1
fi
echo "region widening: PASS"
