#!/bin/sh
# Activity over a time window

saif=$1
scope=$2
from_ps=$(awk -v t="$3" 'BEGIN { printf "%.0f", t * 1000 }')
to_ps=$(awk -v t="$4" 'BEGIN { printf "%.0f", t * 1000 }')
shift 4
status=$saif.status
rm -f "$saif" "$status"

# Record from the window's start and stop the run at its end
poppy sim --timescale 1ns/1ps --seed 1 --activity "$saif" --activity-scope "$scope" \
  --activity-from "$from_ps" -timeout "$to_ps" --status "$status" --status-ended "$@"

# A run stopped by -timeout exits 1, so accept a time-out without errors from the status file
if [ ! -f "$status" ] || [ ! -f "$saif" ]; then
  echo "simulate-window: no status or no activity file"
  exit 1
fi
if [ "$(sed -n 1p "$status")" != "stopped 0" ] || ! sed -n 2p "$status" | grep -q "^timeout "; then
  echo "simulate-window: the run did not reach $to_ps ps cleanly: $(tr '\n' ' ' < "$status")"
  exit 1
fi
echo "simulate-window: activity of $scope from $from_ps to $to_ps ps in $saif"
