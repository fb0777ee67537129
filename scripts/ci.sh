#!/usr/bin/env bash
# The landing checks, each counted as passed or failed
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
source scripts/steps.sh

# RTL checks run beside the flow, since neither needs the other.
( signoff run signoff/ssi.toml --only lock,design,bench,coverage,mutants > "$out/rtl_signoff.log" 2>&1; echo $? > "$out/rtl_signoff.rc" ) &
rtl_job=$!

step model make model-check
step place make ci-place
step reset make reset-sim
step early make early
step floorplan make check-floorplan CHECK_ODB=3_3_place_gp.odb

wait $rtl_job
echo "== rtl_signoff"
tail -12 "$out/rtl_signoff.log"
if [ "$(cat "$out/rtl_signoff.rc")" = 0 ] && tail -1 "$out/rtl_signoff.log" | grep -q 'SIGNOFF \(PARTIAL\|OPEN\|PASS\)'; then
    echo "PASS rtl_signoff"
    passed=$((passed + 1))
else
    echo "FAIL rtl_signoff"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
