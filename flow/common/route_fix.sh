#!/bin/bash
# Runs the reroute of the router's last violations (route_fix.tcl) by
# route_attempts.sh, with its pins in BUILD/route_fix_pins.txt.
# Usage: route_fix.sh BUILD LOG COMMAND...
set -u
build=$1
log=$2
shift 2
exec flow/common/route_attempts.sh flow/common/route_fix.tcl "$build/route_fix_pins.txt" "$log" "$@"
