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

# RESUMING
# On a machine where one round takes one to two hours, a run can stop between rounds. A round
# whose database, extraction and check were written from inputs of the same content is therefore
# not run again: each finished round leaves a stamp with the hash of the inputs and its round
# number, and the check's verdict. A missing input stops the stage.
inputs="$out/5_2_route.odb $out/5_2_route.spef $out/5_2_route_drc.rpt flow/$BLOCK/eco.sh flow/$BLOCK/eco.tcl flow/$BLOCK/eco_route.tcl
  flow/$BLOCK/eco_check.tcl flow/$BLOCK/lockup_clocks.tcl flow/$BLOCK/port_clocks.tcl flow/$BLOCK/extracted_balance.tcl
  flow/$BLOCK/clock_arrival.tcl flow/$BLOCK/supply_vias.tcl
  flow/$BLOCK/route.tcl flow/$BLOCK/setup.tcl $(ls flow/lib/* constraints/$BLOCK/*.sdc)
  $(ls build/lsg_tile/lsg_tile.lef build/lsg_tile/lsg_tile_*.lib 2>/dev/null || true)"
for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "eco input $file is missing" >&2
    exit 1
  fi
done
base=$(for file in $(echo $inputs | tr ' ' '\n' | sort -u); do echo "$file"; cat "$file"; done | sha256sum | cut -d' ' -f1)

round=1
while :; do
  target=$out/5_3_eco_$round
  stamp=$target.round
  round_hash=$(echo "$base $round" | sha256sum | cut -d' ' -f1)
  if [ -f $stamp ] && [ "$(sed -n 1p $stamp)" = "$round_hash" ] && [ -f $target.odb ] && [ -f $target.spef ] &&
      [ -f $target.check.rpt ] && [ -f $target.changes ] && [ -f $target.drc.rpt ]; then
    status=$(sed -n 2p $stamp)
    echo "eco: round $round stands from an earlier run of the same inputs"
  else
    rm -f $stamp
    # The repair writes the round's unrouted database with a stamp of its own, so that a route that
    # failed can start again from it.
    if [ -f $target.unrouted.stamp ] && [ "$(cat $target.unrouted.stamp)" = "$round_hash" ] && [ -f $target.unrouted.odb ]; then
      echo "eco: round $round's repair stands from an earlier run of the same inputs"
    else
      rm -f $target.unrouted.stamp $target.access
      if ! ECO_ROUND=$round openroad -no_init -exit flow/$BLOCK/eco.tcl > $target.log 2>&1; then
        tail -20 $target.log
        echo "eco round $round failed (log in $target.log)" >&2
        exit 1
      fi
      echo "$round_hash" > $target.unrouted.stamp
    fi
    # A detailed route that stops on pins without an access point (DRT-1231) runs again with the
    # wires at those pins removed too, up to eight times; any other failure stops the stage. The
    # stop can come in any of the router's iterations, whenever it rips up a net at such a pin:
    # run 38's first round stopped in iteration 0 at a register's D pin, then at the scan enable of
    # u_region_table.u_channel_state.selected[51] (as in run 36), then in iteration 2 at the scan
    # enable of a register of u_region_table.gen_tile[6].u_ack_queue, and three attempts were not
    # enough. The first and the third lie a row from cells that the round added or resized;
    # selected[51] has no changed cell within 1.5 um.
    attempt=1
    while ! ECO_ROUND=$round openroad -no_init -exit flow/$BLOCK/eco_route.tcl > ${target}_route_$attempt.log 2>&1; do
      tail -20 ${target}_route_$attempt.log
      pins=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' ${target}_route_$attempt.log)
      if [ -z "$pins" ] || [ $attempt -ge 8 ]; then
        echo "eco route of round $round failed (log in ${target}_route_$attempt.log)" >&2
        exit 1
      fi
      echo "$pins" >> $target.access
      echo "eco: round $round's route attempt $attempt stopped at pins without an access point: $(echo $pins | tr '\n' ' ')"
      attempt=$((attempt + 1))
    done
    status=0
    ECO_ROUND=$round openroad -no_init -exit flow/$BLOCK/eco_check.tcl > ${target}_check.log 2>&1 || status=$?
    if [ $status -ne 0 ] && [ $status -ne 2 ]; then
      tail -20 ${target}_check.log
      echo "eco check of round $round failed (log in ${target}_check.log)" >&2
      exit 1
    fi
    printf '%s\n%s\n' "$round_hash" "$status" > $stamp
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
