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

  # Setup alone, not better by 2 ps than the round before, is left to the report: repair on the
  # routed database has nothing more to give it.
  setup=$(sed -n 's/^setup worst slack \(.*\) ps$/\1/p' $out/5_3_eco_$round.check.rpt)
  others=$(sed -n 's/^\(slew\|capacitance\|fanout\) violations \([0-9]*\)$/\2/p; s/^route markers left \([0-9]*\)$/\1/p' \
    $out/5_3_eco_$round.check.rpt | awk '{ total += $1 } END { print total + 0 }')
  hold=$(sed -n 's/^hold worst slack \(.*\) ps$/\1/p' $out/5_3_eco_$round.check.rpt)
  if [ -z "$setup" ] || [ -z "$hold" ]; then
    echo "eco: the check of round $round gives no slack" >&2
    exit 1
  fi
  if [ $round -gt 1 ] && [ "$others" = 0 ] && awk -v hold="$hold" -v now="$setup" -v before="$previous_setup" \
      'BEGIN { exit !(hold >= 0 && now < before + 2) }'; then
    echo "eco: round $round leaves only setup ($setup ps, $previous_setup ps before), which repair no longer improves"
    break
  fi
  previous_setup=$setup
  if [ $round -ge $rounds ]; then
    echo "eco: violations remain after $rounds rounds"
    break
  fi
  round=$((round + 1))
done

cp $out/5_3_eco_$round.odb $out/5_3_eco.odb
cp $out/5_3_eco_$round.spef $out/5_3_eco.spef
cp $out/5_3_eco_$round.drc.rpt $out/5_3_eco_drc.rpt
