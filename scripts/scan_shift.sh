#!/usr/bin/env bash
# Scan shift simulation of the latest layout netlist
#
# bash scripts/scan_shift.sh NETLIST_DIR FLOW_BUILD OUT_DIR
#
# NETLIST_DIR holds the netlists that 'make check-netlist' writes and the name of the latest
# stage. The expected chain lengths come from the placement log, where the chains are stitched.
set -uo pipefail
cd "$(dirname "$0")/.."

netlists=$1
flow=$2
out=$3
start=$SECONDS
mkdir -p "$out"

stage=$(cat "$netlists/latest") || exit 1
netlist=$netlists/$stage.v
echo "scan_shift: netlist $netlist"

# Take the chain lengths from the stitching report
log=$flow/3_place.log
[ -f "$log" ] || log=$flow/place.log
sed -n 's/^scan: chain *\([0-9]*\) has *\([0-9]*\) flops.*/\1 \2/p' "$log" | sort -n -k 1 > "$out/chains.txt"
if [ "$(wc -l < "$out/chains.txt")" -ne 32 ] || [ "$(cut -d ' ' -f 1 "$out/chains.txt" | tr '\n' ' ')" != "$(seq -s ' ' 0 31) " ]; then
    echo "scan_shift: FAIL $log does not report chains 0 to 31"
    exit 1
fi
awk '{ printf "%x\n", $2 }' "$out/chains.txt" > "$out/lengths.hex"
chained=$(awk '{ sum += $2 } END { print sum }' "$out/chains.txt")
flops=$(grep -c '^ *SDFH' "$netlist")
echo "scan_shift: $log reports $chained flops in 32 chains; the netlist has $flops scan flops"
if [ "$chained" -ne "$flops" ]; then
    echo "scan_shift: FAIL $((flops - chained)) scan flops are on no chain"
    exit 1
fi

# Build cell models from the slow Liberty; it has no function for the clock gates, so these
# come from the project's own model
platform=$FLOW_HOME/platforms/asap7
if [ ! -s "$out/cells.v" ]; then
    echo "scan_shift: cell models from Liberty"
    for vt in LVT RVT SLVT; do
        for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                     SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
            echo "read_liberty -ignore_miss_func -setattr liberty_cell $platform/lib/NLDM/asap7sc7p5t_$group"
        done
    done > "$out/cells.ys"
    echo "write_verilog -noattr $out/cells.v" >> "$out/cells.ys"
    TMPDIR=/tmp yosys -q -s "$out/cells.ys" > "$out/cells.log" 2>&1 || { tail -n 20 "$out/cells.log"; exit 1; }
fi
for cell in $(zcat -f "$platform"/lib/NLDM/asap7sc7p5t_SEQ_*_SS_nldm_220123.lib | sed -n 's/^ *cell (\(ICG[A-Za-z0-9_]*\)).*/\1/p' | sort -u); do
    sed "s/CLOCK_GATE_CELL/$cell/" tests/scan/clock_gate_model.v
done > "$out/clock_gates.v"

# Build the simulation unless it is newer than all its sources
sources=("$out/cells.v" "$out/clock_gates.v" models/fakeram_256x64.v models/sram_1r1w_128x64.v
    models/thermal_droop_sensor_stub.v "$netlist" tests/scan/scan_shift_tb.sv)
binary=$out/obj/Vscan_shift_tb
fresh=1
for source in "${sources[@]}"; do
    [ "$binary" -nt "$source" ] || fresh=0
done
if [ $fresh -eq 1 ]; then
    echo "scan_shift: $binary is up to date"
else
    echo "scan_shift: building the simulation with Verilator (log in $out/build.log)"
    build_start=$SECONDS
    verilator --binary --timing -j 4 --top-module scan_shift_tb -Mdir "$out/obj" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-initial unique --x-assign unique \
        "${sources[@]}" > "$out/build.log" 2>&1 || { grep -m 20 '%Error' "$out/build.log"; exit 1; }
    echo "scan_shift: built in $((SECONDS - build_start)) s ($(grep -o 'Walltime.*' "$out/build.log"))"
fi

# Shift from a random power-up state
"$binary" +lengths="$out/lengths.hex" +verilator+rand+reset+2 +verilator+seed+1
status=$?
echo "scan_shift: done in $((SECONDS - start)) s"
exit $status
