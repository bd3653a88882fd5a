#!/bin/sh
# The top's detailed route stage: flow/fqs/route.tcl on INPUT, written to OUTPUT. When the router stops
# on a pin without an access point (DRT-1231), route.tcl names the pin's net in ACCESS_FILE and fails;
# this script removes those nets' wires from INPUT in a new session (eco/unwire.py, into
# *_unwired.odb beside OUTPUT) and routes that again, at most three attempts in all. Every session
# starts from a database on disk, since a second detailed_route in the session that stopped ran without
# change (runs/fqs_route.rst, seventh pass).
# Environment: INPUT, OUTPUT, ROUTE_ITERATIONS, THREADS; ROUTE_OPENROAD (the openroad command for Tcl,
# without assignments) and UNWIRE_PYTHON (the openroad command for Python scripts).
set -e
root=${OUTPUT%.odb}
input=$INPUT
nets=
attempt=1
while :; do
    rm -f "${root}_access.txt"
    echo "route.sh: attempt $attempt from $input"
    if ACCESS_FILE="${root}_access.txt" INPUT="$input" OUTPUT="$OUTPUT" $ROUTE_OPENROAD flow/fqs/route.tcl; then
        exit 0
    fi
    if [ ! -s "${root}_access.txt" ]; then
        echo "route.sh: route failed on attempt $attempt"
        exit 1
    fi
    if [ "$attempt" -ge 3 ]; then
        echo "route.sh: route stopped without access points on attempt $attempt, no attempt left"
        exit 1
    fi
    nets="$nets $(cat "${root}_access.txt")"
    echo "route.sh: removing the wires of$nets from $INPUT"
    INPUT="$INPUT" OUTPUT="${root}_unwired.odb" NETS="$nets" $UNWIRE_PYTHON eco/unwire.py
    input=${root}_unwired.odb
    attempt=$((attempt + 1))
done
