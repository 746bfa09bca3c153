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
modes=$(sed -n 's/^export ECO_MODES *= *//p' flow/config.mk)
corners=$(sed -n 's/^export ECO_CORNERS *= *//p' flow/config.mk)
if [ -z "$modes" ] || [ -z "$corners" ]; then
  echo "eco_rounds: ECO_MODES or ECO_CORNERS missing from flow/config.mk" >&2
  exit 1
fi

input=5_3_fillcell.odb
for round in $(seq 1 "$rounds"); do
  rm -f "$results"/5_4_eco_hold_*.txt "$results/5_4_eco_swaps.txt" "$results/5_4_eco_changes.txt" "$results/5_4_eco_axi.txt"
  ECO_INPUT=$input "$@" run RUN_SCRIPT=flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_$round

  # One session for each mode and corner and one for the AXI tree, all side
  # by side at one thread
  pids=()
  ECO_INPUT=$input "$@" NUM_CORES=1 run RUN_SCRIPT=flow/scripts/eco_axi_view.tcl \
    RUN_LOG_NAME_STEM=5_4_eco_axi_$round &
  pids+=($!)
  for mode in $modes; do
    for corner in $corners; do
      ECO_INPUT=$input ECO_MODE=$mode ECO_CORNER=$corner "$@" NUM_CORES=1 run \
        RUN_SCRIPT=flow/scripts/eco_hold_view.tcl RUN_LOG_NAME_STEM=5_4_eco_view_${round}_${mode}_$corner &
      pids+=($!)
    done
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || { echo "eco_rounds: a view failed in round $round" >&2; exit 1; }
  done

  # A route that delay cells block is mended in new sessions, three at most.
  rm -f "$results"/5_4_eco_blocked*.txt
  if ! ECO_INPUT=$input "$@" run RUN_SCRIPT=flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_$round; then
    for attempt in 1 2 3 fail; do
      if [ ! -f "$results/5_4_eco_blocked.txt" ]; then
        echo "eco_rounds: round $round failed" >&2
        exit 1
      fi
      if [ "$attempt" = fail ]; then
        echo "eco_rounds: delay cells still block routing after three mends in round $round:" >&2
        cat "$results/5_4_eco_blocked.txt" >&2
        exit 1
      fi
      mv "$results/5_4_eco_blocked.txt" "$results/5_4_eco_blocked_in.txt"
      if ECO_ATTEMPT=$attempt "$@" run RUN_SCRIPT=flow/scripts/eco_mend.tcl RUN_LOG_NAME_STEM=5_4_eco_mend_${round}_$attempt; then
        break
      fi
    done
  fi
  changes=$(cat "$results/5_4_eco_changes.txt" 2>/dev/null) || { echo "eco_rounds: no change count in round $round" >&2; exit 1; }
  case $changes in
    ''|*[!0-9]*) echo "eco_rounds: bad change count '$changes' in round $round" >&2; exit 1 ;;
  esac
  input=5_route.odb
  if [ "$changes" -eq 0 ]; then
    echo "ECO round $round: nothing to mend"
    exit 0
  fi
  echo "ECO round $round: $changes changes"
done
echo "ECO: $rounds rounds run"
