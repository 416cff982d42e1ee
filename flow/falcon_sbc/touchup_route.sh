#!/bin/sh
# Runs the touch-up's detailed route (touchup_route.tcl) up to four times. When the
# router stops on a pin without an access point (DRT-1231), the pin is added to
# 6_4_reroute.txt, whose nets the next attempt clears and routes. Any other failure, or
# a fourth stop, fails the stage.
# A file named by TOUCHUP_REROUTE_SEED gives pins that an earlier run of the same edits
# stopped on, so that the first attempt clears their nets already.
# Usage: touchup_route.sh BUILD_FOLDER OPENROAD_COMMAND...
set -u
build=$1
shift
if [ -n "${TOUCHUP_REROUTE_SEED:-}" ]; then
  cp "$TOUCHUP_REROUTE_SEED" "$build/6_4_reroute.txt"
  echo "touch-up route: first attempt clears the nets around $(wc -l < "$build/6_4_reroute.txt") pins of $TOUCHUP_REROUTE_SEED" >&2
else
  : > "$build/6_4_reroute.txt"
fi
attempt=1
while [ $attempt -le 4 ]; do
  log=$build/logs/6_4_route_$attempt.log
  if "$@" flow/falcon_sbc/touchup_route.tcl > "$log" 2>&1; then
    cp "$log" "$build/logs/6_4_route.log"
    grep -E "FLW-01(43|89)" "$log"
    exit 0
  fi
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
  if [ -z "$pin" ]; then
    tail -n 40 "$log"
    echo "touch-up route: attempt $attempt failed other than by DRT-1231, see $log" >&2
    exit 1
  fi
  if grep -qxF "$pin" "$build/6_4_reroute.txt"; then
    echo "touch-up route: $pin stopped the router again after its net was cleared, see $log" >&2
    exit 1
  fi
  echo "touch-up route: attempt $attempt stopped on $pin without access point; clearing its net" >&2
  echo "$pin" >> "$build/6_4_reroute.txt"
  attempt=$((attempt + 1))
done
echo "touch-up route: four attempts stopped with DRT-1231" >&2
exit 1
