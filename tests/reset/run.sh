#!/usr/bin/env bash
# Four-state reset simulation of a netlist in Icarus: ./run.sh NETLIST OUTDIR
set -euo pipefail
netlist=$1
out=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${FLOW_HOME:?FLOW_HOME not set}/platforms/asap7/verilog/stdcell

[ -f "$netlist" ] || { echo "RESET FAIL: no netlist $netlist"; exit 1; }
mkdir -p "$out"

# The kit ships RVT models only; the LVT and SLVT cells behave alike, so we
# make run-time copies under their names.
models=()
for file in "$cells"/asap7sc7p5t_*_RVT_*.v; do
    base=$(basename "$file" .v)
    for flavour in L R SL; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$file" > "$out/${base}_${flavour}.v"
        models+=("$out/${base}_${flavour}.v")
    done
done

iverilog -g2012 -o "$out/reset_sim" -s ssi_reset_tb \
    "$root/tests/reset/ssi_reset_tb.sv" "$netlist" "$root/tb/models/fakeregfile_64x64.v" "${models[@]}" \
    > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "RESET FAIL: compile"; exit 1; }
timeout 600 vvp -n "$out/reset_sim" > "$out/sim.log" 2>&1 || true
tail -5 "$out/sim.log"
grep -q "^RESET PASS" "$out/sim.log"
