#!/usr/bin/env bash
# Sign-off of the built block: the signoff command and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff-checks
results=${RESULTS:-build/flow/results/asap7/ssi/base}
rm -rf "$out"
mkdir -p "$out"
source scripts/steps.sh

# Own checks on the final netlist and database
step scan tests/scan/run.sh "$results/6_final.v" "$out/scan"
step reset tests/reset/run.sh "$results/6_final.v" "$out/reset"
step layout make check-floorplan CHECK_ODB=6_final.odb

# The whole sign-off run, both modes at every corner of the limits
signoff run signoff/ssi.toml > "$out/signoff.log" 2>&1
status=$?
tail -40 "$out/signoff.log"
if [ "$status" = 0 ] && tail -1 "$out/signoff.log" | grep -q '^SIGNOFF PASS'; then
    echo "PASS signoff"
    passed=$((passed + 1))
else
    echo "FAIL signoff"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
