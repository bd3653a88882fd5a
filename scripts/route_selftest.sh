#!/bin/sh
# Self-test of the top's route stage (flow/fqs/route.sh and flow/fqs/route.tcl) on two bad cases, with
# the router replaced by the stand-in of scripts/route_stub.tcl:
# - a route that ends with violations must fail the stage, write *_failed.odb and no output;
# - a route that stops with DRT-1231 must be run again in a new session from the input with that pin's
#   net unwired, and then pass.
# Usage: scripts/route_selftest.sh ROUTED_TOP_DB SCRATCH_DIR   (PLATFORM_DIR set, as make sets it)
set -u
db=$1
dir=$2
rm -rf "$dir"
mkdir -p "$dir"
status=0
export THREADS=2 ROUTE_ITERATIONS=1 ROUTE_OPENROAD=scripts/route_stub.sh \
  UNWIRE_PYTHON="openroad -no_splash -exit -threads 2 -python" ROUTE_STUB_PIN_FILE="$dir/pin.txt"
[ -f "$db" ] || { echo "route selftest: FAIL, no database $db"; exit 1; }

if ROUTE_STUB_MODE=violations INPUT="$db" OUTPUT="$dir/violations.odb" flow/fqs/route.sh > "$dir/violations.log" 2>&1; then
    echo "route selftest: FAIL, a route with violations passed"; status=1
elif [ -f "$dir/violations.odb" ] || [ ! -f "$dir/violations_failed.odb" ] \
     || ! grep -q "route: 2 router violations left" "$dir/violations.log"; then
    echo "route selftest: FAIL, a route with violations did not fail as described"; status=1
else
    echo "route selftest: a route with violations fails the stage (pass)"
fi

if ! ROUTE_STUB_MODE=access INPUT="$db" OUTPUT="$dir/access.odb" flow/fqs/route.sh > "$dir/access.log" 2>&1; then
    echo "route selftest: FAIL, a route stopped on a pin without access point was not recovered"; status=1
elif [ ! -f "$dir/access.odb" ] || ! grep -q "route.sh: attempt 2 from $dir/access_unwired.odb" "$dir/access.log" \
     || ! grep -q "stub: .* has no wire on the second attempt" "$dir/access.log"; then
    echo "route selftest: FAIL, the second attempt did not start from the unwired input"; status=1
else
    echo "route selftest: a stop on a pin without access point is routed again from the unwired input (pass)"
fi
exit $status
