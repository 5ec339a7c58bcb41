#!/bin/sh
# Runs the ECO session (flow/l2p/eco.tcl) until its router finishes. A session
# that stops on a pin without an access point (DRT-1231) ends with status 3
# after adding the pin to $PNR_DIR/eco_reroute.txt; the next session starts
# again from the routed block and routes that pin's net too. Four sessions at
# most. Usage: eco.sh openroad-command...
set -u
rm -f "$PNR_DIR/eco_reroute.txt"
session=1
while :; do
    "$@" -log "$PNR_DIR/eco.log" -exit flow/l2p/eco.tcl > "$PNR_DIR/eco.out"
    status=$?
    if [ $status -ne 3 ]; then
        exit $status
    fi
    cp "$PNR_DIR/eco.log" "$PNR_DIR/eco_session$session.log"
    if [ $session -ge 4 ]; then
        echo "eco: the router stopped on pins without access points in $session sessions" >&2
        cat "$PNR_DIR/eco_reroute.txt" >&2
        exit 1
    fi
    session=$((session + 1))
done
