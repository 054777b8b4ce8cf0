#!/bin/sh
# ROUNDS
# Each round repairs, legalizes and routes the changed nets again, then times its own extraction.
# The loop stops when that reads no violation, when a round changes no cell or at the cap.
set -e
out=build/$BLOCK
rounds=$(sed -n 's/^set eco_rounds \([0-9]*\).*/\1/p' flow/$BLOCK/setup.tcl)
if [ -z "$rounds" ]; then
  echo "flow/$BLOCK/setup.tcl sets no eco_rounds" >&2
  exit 1
fi

round=1
while :; do
  if ! ECO_ROUND=$round openroad -no_init -exit flow/$BLOCK/eco.tcl > $out/5_3_eco_$round.log 2>&1; then
    tail -20 $out/5_3_eco_$round.log
    echo "eco round $round failed (log in $out/5_3_eco_$round.log)" >&2
    exit 1
  fi
  status=0
  ECO_ROUND=$round openroad -no_init -exit flow/$BLOCK/eco_check.tcl > $out/5_3_eco_${round}_check.log 2>&1 || status=$?
  if [ $status -ne 0 ] && [ $status -ne 2 ]; then
    tail -20 $out/5_3_eco_${round}_check.log
    echo "eco check of round $round failed (log in $out/5_3_eco_${round}_check.log)" >&2
    exit 1
  fi
  head -7 $out/5_3_eco_$round.check.rpt
  if [ $status -eq 0 ]; then
    echo "eco: no violation after round $round"
    break
  fi
  if [ "$(cat $out/5_3_eco_$round.changes)" = 0 ]; then
    echo "eco: round $round changed no cell, violations remain"
    break
  fi
  if [ $round -ge $rounds ]; then
    echo "eco: violations remain after $rounds rounds"
    break
  fi
  round=$((round + 1))
done

cp $out/5_3_eco_$round.odb $out/5_3_eco.odb
cp $out/5_3_eco_$round.spef $out/5_3_eco.spef
cp $out/5_3_eco_$round.drc.rpt $out/5_3_eco_drc.rpt
