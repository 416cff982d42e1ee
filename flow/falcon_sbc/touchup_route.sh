#!/bin/sh
# Runs a touch-up round's detailed route (touchup_route.tcl) up to four times. When the
# router stops on a pin without an access point (DRT-1231), the pin is added to the
# round's reroute file (6_4_reroute.txt in round 1, 6_5_reroute.txt in round 2), whose
# nets the next attempt clears and routes. Any other failure, or a fourth stop, fails
# the stage. TOUCHUP_ROUND (1 or 2) names the round, as in touchup_round.tcl.
# A file named by TOUCHUP_REROUTE_SEED gives pins that an earlier run of the same edits
# stopped on, so that the first attempt clears their nets already.
# Usage: touchup_route.sh BUILD_FOLDER OPENROAD_COMMAND...
set -u
build=$1
shift
case "${TOUCHUP_ROUND:-1}" in
  1) stage=6_4 ;;
  2) stage=6_5 ;;
  *) echo "touch-up route: round '${TOUCHUP_ROUND}': rounds 1 and 2 exist" >&2; exit 1 ;;
esac
reroute=$build/${stage}_reroute.txt
if [ -n "${TOUCHUP_REROUTE_SEED:-}" ]; then
  cp "$TOUCHUP_REROUTE_SEED" "$reroute"
  echo "touch-up route: first attempt clears the nets around $(wc -l < "$reroute") pins of $TOUCHUP_REROUTE_SEED" >&2
else
  : > "$reroute"
fi
attempt=1
while [ $attempt -le 4 ]; do
  log=$build/logs/${stage}_route_$attempt.log
  if "$@" flow/falcon_sbc/touchup_route.tcl > "$log" 2>&1; then
    cp "$log" "$build/logs/${stage}_route.log"
    grep -E "FLW-01(43|89)" "$log"
    exit 0
  fi
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
  if [ -z "$pin" ]; then
    tail -n 40 "$log"
    echo "touch-up route: attempt $attempt failed other than by DRT-1231, see $log" >&2
    exit 1
  fi
  if grep -qxF "$pin" "$reroute"; then
    echo "touch-up route: $pin stopped the router again after its net was cleared, see $log" >&2
    exit 1
  fi
  echo "touch-up route: attempt $attempt stopped on $pin without access point; clearing its net" >&2
  echo "$pin" >> "$reroute"
  attempt=$((attempt + 1))
done
echo "touch-up route: four attempts stopped with DRT-1231" >&2
exit 1
