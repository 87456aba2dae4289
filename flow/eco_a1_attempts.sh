#!/bin/sh
# Run the A1 ECO (flow/eco_a1.tcl, the command given as arguments) attempt by attempt
# An attempt that ends with status 3 has noted in the results folder a net to unwire or a gate pin to protect with a
# spare diode, and the next attempt starts again from the A0 final in a new session. Each attempt runs after the
# last has ended, so that only one session holds the design at a time. eco_a1.tcl bounds the attempts.
attempt=1
while :; do
    ECO_A1_ATTEMPT=$attempt "$@"
    status=$?
    if [ $status -ne 3 ]; then
        exit $status
    fi
    attempt=$((attempt + 1))
done
