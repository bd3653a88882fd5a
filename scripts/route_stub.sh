#!/bin/sh
# Called by flow/fqs/route.sh in place of the openroad command (ROUTE_OPENROAD), with the route script as
# its argument: runs that script under the router stand-in of scripts/route_stub.tcl.
ROUTE_SCRIPT=$1 exec openroad -no_init -no_splash -exit -threads "$THREADS" scripts/route_stub.tcl
