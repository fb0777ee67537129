#!/usr/bin/env bash
# Scan shift simulation of a netlist in Icarus: ./run.sh NETLIST OUTDIR
set -euo pipefail
netlist=$1
out=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${FLOW_HOME:?FLOW_HOME not set}/platforms/asap7/verilog/stdcell

[ -f "$netlist" ] || { echo "SCAN FAIL: no netlist $netlist"; exit 1; }
mkdir -p "$out"

# Chain count and limit
chains=$(sed -n 's/^export SSI_SCAN_CHAINS *= *//p' "$root/flow/config.mk")
chain_max=$(sed -n 's/^export SSI_CHAIN_MAX *= *//p' "$root/flow/config.mk")
[ -n "$chains" ] && [ -n "$chain_max" ] || { echo "SCAN FAIL: no chain settings in flow/config.mk"; exit 1; }

# Chain lengths and polarities from the netlist
python3 "$root/tests/scan/trace_chains.py" "$netlist" "$chains" "$out/chains.svh" > "$out/trace.log" 2>&1 \
    || { cat "$out/trace.log"; echo "SCAN FAIL: trace"; exit 1; }

# The kit ships RVT models only; the LVT and SLVT cells behave alike, so we
# make run-time copies under their names. Flop and latch outputs get 10 ps,
# because a zero-delay gated or buffered clock edge arrives a few events late
# and would otherwise sample the new data of the flop before it.
models=()
for file in "$cells"/asap7sc7p5t_*_RVT_*.v "$cells/empty.v"; do
    base=$(basename "$file" .v)
    for flavour in L R SL; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
            -e "s/^\tbuf (\(QN\?\), int_fwire_IQN\?);/\tbuf #0.01 (\1, int_fwire_I\1);/" \
            "$file" > "$out/${base}_${flavour}.v"
        models+=("$out/${base}_${flavour}.v")
    done
done

iverilog -g2012 -o "$out/scan_sim" -s ssi_scan_tb -I "$out" \
    -Pssi_scan_tb.chain_count="$chains" -Pssi_scan_tb.chain_max="$chain_max" \
    "$root/tests/scan/ssi_scan_tb.sv" "$netlist" "$root/tb/models/fakeregfile_64x64.v" "${models[@]}" \
    > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "SCAN FAIL: compile"; exit 1; }

status=0
timeout 3600 vvp -n "$out/scan_sim" > "$out/sim.log" 2>&1 || status=$?
grep "^chain " "$out/sim.log" || true
[ "$status" -eq 0 ] || { tail -5 "$out/sim.log"; echo "SCAN FAIL: simulation exit $status"; exit 1; }
[ "$(grep -c "^chain .* PASS$" "$out/sim.log")" -eq "$chains" ] && grep -q "^SCAN PASS$" "$out/sim.log" \
    || { echo "SCAN FAIL"; exit 1; }
echo "SCAN PASS"
