#!/usr/bin/env bash
# The flow's finish target for a level, run again while the routing ECO
# names a new net in the results folder's 5_3_eco_access_nets.txt.
#
# usage: flow/common/finish.sh RESULTS_DIR COMMAND...
#
# The detailed router in the ECO (flow/common/route_eco.tcl) can stop on a pin
# without an access point (DRT-1231). The step then writes the pin's net to
# the list and fails, and its next run routes that net again from the start,
# in a session of its own. A list older than the routed database belongs to
# an earlier layout and is dropped. A failure that adds no net, or a fourth
# one, ends the target.
set -uo pipefail
results=$1
shift
list=$results/5_3_eco_access_nets.txt
if [ -f "$list" ] && [ "$results/5_2_route.odb" -nt "$list" ]; then
  echo "finish: $list is older than the routed database, dropped"
  rm -f "$list"
fi
count() { if [ -f "$list" ]; then wc -l < "$list"; else echo 0; fi; }
for attempt in 1 2 3 4; do
  before=$(count)
  if "$@"; then
    exit 0
  fi
  after=$(count)
  if [ "$after" -le "$before" ]; then
    echo "finish: the flow failed (attempt $attempt) without naming a new net in $list"
    exit 1
  fi
  echo "finish: the routing ECO stopped on a pin without an access point (attempt $attempt); its net is listed, and the fill step runs again"
done
exit 1
