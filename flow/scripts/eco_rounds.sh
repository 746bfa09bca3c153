#!/bin/bash
# Hold ECO in rounds on the routed block
# Usage: eco_rounds.sh RESULTS_DIR ROUNDS MAKE_COMMAND...
# A delay cell in front of one load reroutes the whole net, which moves the
# hold slack of the net's other loads. Each round after the first reads the
# block of the round before; the rounds end when one finds nothing to mend
# or after ROUNDS. The first round always writes 5_route.odb.
set -e
results=$1
rounds=$2
shift 2
case $rounds in
  ''|*[!0-9]*|0) echo "eco_rounds: bad round count '$rounds'" >&2; exit 1 ;;
esac
input=5_3_fillcell.odb
for round in $(seq 1 "$rounds"); do
  rm -f "$results/5_4_eco_pins.txt" "$results/5_4_eco_swaps.txt"
  ECO_INPUT=$input "$@" run RUN_SCRIPT=flow/scripts/eco_hold_find.tcl RUN_LOG_NAME_STEM=5_4_eco_find_$round
  for file in 5_4_eco_pins.txt 5_4_eco_swaps.txt; do
    test -f "$results/$file" || { echo "eco_rounds: $file not written in round $round" >&2; exit 1; }
  done
  if [ "$round" -gt 1 ] && [ ! -s "$results/5_4_eco_pins.txt" ] && [ ! -s "$results/5_4_eco_swaps.txt" ]; then
    echo "ECO round $round: nothing to mend"
    exit 0
  fi
  ECO_INPUT=$input "$@" run RUN_SCRIPT=flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_$round
  input=5_route.odb
done
echo "ECO: $rounds rounds run"
