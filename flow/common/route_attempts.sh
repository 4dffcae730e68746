#!/bin/bash
# Runs a routing stage until it ends, at most five times. The detailed
# router can stop with DRT-1231 on a pin without an access point on a net
# that the stage did not touch; the pin is then added to PINS, whose nets
# the next attempt routes again too (flow/common/route_pins.tcl). Any other
# failure ends the stage.
# Usage: route_attempts.sh SCRIPT PINS LOG COMMAND...
set -u
script=$1
pins=$2
log=$3
shift 3
rm -f "$pins"
for attempt in 1 2 3 4 5; do
    if "$@" -log "$log" "$script"; then
        exit 0
    fi
    pin=$(sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | tail -1)
    if [ -z "$pin" ]; then
        echo "route_attempts.sh: $script, attempt $attempt failed without DRT-1231" >&2
        exit 1
    fi
    if grep -qxF -- "$pin" "$pins" 2>/dev/null; then
        echo "route_attempts.sh: $script, DRT-1231 again on $pin" >&2
        exit 1
    fi
    echo "route_attempts.sh: $script, attempt $attempt stopped on $pin (DRT-1231); routing its net again" >&2
    echo "$pin" >> "$pins"
    cp "$log" "$log.$attempt"
done
echo "route_attempts.sh: $script, five attempts failed" >&2
exit 1
