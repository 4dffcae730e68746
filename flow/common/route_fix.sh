#!/bin/bash
# Runs the reroute of the router's last violations (route_fix.tcl) until it
# ends, at most five times. The detailed router can stop with DRT-1231 on a
# pin without an access point on a net that the stage did not touch; the pin
# is then added to BUILD/route_fix_pins.txt, whose nets the next attempt
# routes again too. Any other failure ends the stage.
# Usage: route_fix.sh BUILD LOG COMMAND...
set -u
build=$1
log=$2
shift 2
pins=$build/route_fix_pins.txt
rm -f "$pins"
for attempt in 1 2 3 4 5; do
    if "$@" -log "$log" flow/common/route_fix.tcl; then
        exit 0
    fi
    pin=$(sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | tail -1)
    if [ -z "$pin" ]; then
        echo "route_fix.sh: attempt $attempt failed without DRT-1231" >&2
        exit 1
    fi
    if grep -qxF -- "$pin" "$pins" 2>/dev/null; then
        echo "route_fix.sh: DRT-1231 again on $pin" >&2
        exit 1
    fi
    echo "route_fix.sh: attempt $attempt stopped on $pin (DRT-1231); routing its net again" >&2
    echo "$pin" >> "$pins"
    cp "$log" "$log.$attempt"
done
echo "route_fix.sh: five attempts failed" >&2
exit 1
