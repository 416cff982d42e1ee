#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

database=${DATABASE:-build/sbc_tile/3_gpl.odb}
out=${SCAN_BUILD:-build/scan}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$out/models"

# NETLIST
# A netlist given as the argument is simulated as it is, without the database.
netlist=${1:-$out/sbc_tile.v}
if [[ $# -eq 0 ]]; then
    if [[ ! -f $database ]]; then
        echo "SCAN FAIL no database $database"
        exit 1
    fi
    openroad -no_init -exit -threads 2 > "$out/write_netlist.log" 2>&1 <<TCL || { tail -20 "$out/write_netlist.log"; echo "SCAN FAIL netlist"; exit 1; }
read_db $database
write_verilog $netlist
TCL
fi
if [[ ! -s $netlist ]]; then
    echo "SCAN FAIL no netlist $netlist"
    exit 1
fi

# CHAIN LENGTH
length=$(grep -cE '^\s*SDFHx[0-9]+_ASAP7_75t_[A-Z]+\s' "$netlist" || true)
if [[ $length -lt 1 ]]; then
    echo "SCAN FAIL no SDFH flops in $netlist"
    exit 1
fi

# CELL MODELS
# The kit has Verilog for the RVT cells only. The other flavours are the same
# logic, so their models are the RVT files with the cell suffix renamed.
models=()
for flavour in $(grep -oE '_ASAP7_75t_[A-Z]+\s' "$netlist" | sort -u | sed -E 's/_ASAP7_75t_//'); do
    for file in "$kit"/asap7sc7p5t_*_RVT_*.v "$kit/empty.v"; do
        if [[ $flavour == R ]]; then
            models+=("$file")
        else
            model=$out/models/$(basename "$file" .v)_$flavour.v
            sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$model"
            models+=("$model")
        fi
    done
done

# COMPILE
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -P scan_shift_tb.CHAIN_LENGTH="$length" \
    tests/scan/scan_shift_tb.sv "$netlist" "${models[@]}" > "$out/compile.log" 2>&1 || {
    grep -v "sorry: ifnone" "$out/compile.log" | tail -20
    echo "SCAN FAIL compile"
    exit 1
}

# SHIFT
timeout 900 vvp -n "$out/scan_shift.vvp" > "$out/run.log" 2>&1 || {
    tail -20 "$out/run.log"
    echo "SCAN FAIL simulator exit"
    exit 1
}
grep -E "^(UNKNOWN|MISMATCH)" "$out/run.log" | head -10 || true
grep -E "^SCAN (PASS|FAIL)" "$out/run.log" || echo "SCAN FAIL no summary line"
grep -q "^SCAN PASS" "$out/run.log"
