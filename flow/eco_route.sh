#!/bin/bash
# Incremental detailed route of the repair ECO, run again where it stops on a
# pin without access point
#
# usage: flow/eco_route.sh SEED STRIP LOG ATTEMPTS command...
#
# STRIP starts as a copy of SEED (pins whose nets lose their wires before the
# route, see flow/eco_route.tcl). When the command fails and LOG names pins
# with DRT-1231 that STRIP does not hold yet, they are added and the command
# runs again, at most ATTEMPTS times in all. Any other failure, or DRT-1231 at
# a pin already listed, stops with the command's status.
set -u
seed=$1 strip=$2 log=$3 attempts=$4
shift 4
cp "$seed" "$strip" || exit 1
for ((attempt = 1; attempt <= attempts; attempt++)); do
  "$@"
  status=$?
  if [ $status -eq 0 ]; then exit 0; fi
  if [ ! -f "$log" ]; then
    echo "eco_route.sh: the route failed ($status) and left no log $log" >&2
    exit $status
  fi
  new=0
  while read -r pin; do
    if ! grep -qxF -- "$pin" "$strip"; then
      echo "$pin" >>"$strip"
      echo "eco_route.sh: attempt $attempt stopped with DRT-1231 at $pin; its net routes again" >&2
      new=$((new + 1))
    fi
  done < <(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
  if [ $new -eq 0 ]; then
    echo "eco_route.sh: attempt $attempt failed ($status) with no new DRT-1231 pin" >&2
    exit $status
  fi
done
echo "eco_route.sh: $attempts attempts, each stopped with DRT-1231" >&2
exit 1
