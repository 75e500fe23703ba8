#!/bin/bash
# B0 held routing in rounds

set -euo pipefail
rounds=$1
threads=$2
lane_flow=$3
keep_out=${4:-0}
flow_dir=$(cd "$(dirname "$0")" && pwd)
kept="5_4_eco_patched.odb 5_4_eco_patched.def 5_4_eco_nets.txt 5_4_eco_routed.def 5_5_landings.txt"

# Check the A0 cluster's routing once
# The router checks nothing between a landing and a held wire, since both
# are fixed, so each round's splice is checked too, and only the markers
# that A0 lacks count.
echo "Route rounds: checking the A0 routing"
CHECK_ROUTING_DB="$RESULTS_DIR/../a0/6_final.odb" CHECK_ROUTING_REPORT="$REPORTS_DIR/5_5_check_a0.rpt" \
  openroad -no_splash -no_init -threads "$threads" -exit "$flow_dir/check_routing.tcl" > "$LOG_DIR/5_5_check_a0.log" 2>&1

# Start without keep-outs
# Keep-outs at the splice's markers are off unless asked for, because in
# run cluster-b0-eco-6 they pushed the touched nets into shorts.
keepouts="$RESULTS_DIR/5_5_keepouts.txt"
rm -f "$keepouts"
keepout_sink=/dev/null
if [ "$keep_out" = 1 ]; then
  keepout_sink=$keepouts
fi

best=0
best_markers=
for round in $(seq 1 "$rounds"); do
  echo "Route rounds: held route, round $round of $rounds"
  # Keep the best round so far if a later round fails
  # A keep-out can leave a touched net no way to its pins.
  if ! ROUTE_HELD_THREADS=$threads openroad -no_splash -no_init -threads "$threads" -python -exit "$lane_flow/route_held.py" 2>&1 \
    | tee "$LOG_DIR/5_5_route_held_$round.log"; then
    if [ "$round" -eq 1 ]; then
      exit 1
    fi
    echo "Route rounds: round $round failed, see $LOG_DIR/5_5_route_held_$round.log"
    break
  fi
  cp "$REPORTS_DIR/5_4_eco_drc.rpt" "$REPORTS_DIR/5_5_route_held_$round.rpt"

  # Splice the round and check it against A0
  openroad -no_splash -no_init -threads "$threads" -python -exit "$lane_flow/splice.py" \
    > "$LOG_DIR/5_5_splice_$round.log" 2>&1
  CHECK_ROUTING_DB="$RESULTS_DIR/6_1_fill.odb" CHECK_ROUTING_REPORT="$REPORTS_DIR/5_5_check_$round.rpt" \
    openroad -no_splash -no_init -threads "$threads" -exit "$flow_dir/check_routing.tcl" > "$LOG_DIR/5_5_check_$round.log" 2>&1
  keepouts_before=$( [ -f "$keepouts" ] && wc -l < "$keepouts" || echo 0 )
  python3 "$flow_dir/new_markers.py" "$REPORTS_DIR/5_5_check_a0.rpt" "$REPORTS_DIR/5_5_check_$round.rpt" \
    "$REPORTS_DIR/5_5_route_held_$round.rpt" "$REPORTS_DIR/5_4_eco_drc.rpt" "$keepout_sink"
  keepouts_after=$( [ -f "$keepouts" ] && wc -l < "$keepouts" || echo 0 )
  markers=$(grep -c '^violation type:' "$REPORTS_DIR/5_4_eco_drc.rpt" || true)
  echo "Route rounds: round $round left $markers markers"

  # Keep each round's routing, so that the best one is spliced
  mkdir -p "$RESULTS_DIR/round_$round"
  for file in $kept; do
    cp "$RESULTS_DIR/$file" "$RESULTS_DIR/round_$round/"
  done
  cp "$REPORTS_DIR/5_4_eco_drc.rpt" "$RESULTS_DIR/round_$round/markers.rpt"
  if [ -z "$best_markers" ] || [ "$markers" -lt "$best_markers" ]; then
    best=$round
    best_markers=$markers
  fi
  if [ "$round" -eq "$rounds" ]; then
    break
  fi

  # Free the neighbours of the scratch session's markers for the next round
  # The splice's own markers free nothing, since freeing their neighbours
  # did not converge after run cluster-b0-eco-5. With keep-outs on, a round
  # with new splice markers is followed by another.
  FREE_NETS_REPORT="$REPORTS_DIR/5_5_route_held_$round.rpt" \
    openroad -no_splash -no_init -threads 1 -exit "$flow_dir/free_nets.tcl" 2>&1 | tee "$LOG_DIR/5_5_free_nets_$round.log"
  # Stop when nothing is freed and the splice gave no new keep-out
  if grep -q '^Free nets: nothing to free' "$LOG_DIR/5_5_free_nets_$round.log"; then
    if [ "$keep_out" != 1 ] || [ "$keepouts_after" -eq "$keepouts_before" ]; then
      break
    fi
  fi
done

# Take the round with the fewest markers
echo "Route rounds: round $best kept, with $best_markers markers"
for file in $kept; do
  cp "$RESULTS_DIR/round_$best/$file" "$RESULTS_DIR/"
done
cp "$RESULTS_DIR/round_$best/markers.rpt" "$REPORTS_DIR/5_4_eco_drc.rpt"
rm -rf "$RESULTS_DIR"/round_*
