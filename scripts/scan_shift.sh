#!/usr/bin/env bash
# scripts/scan_shift.sh [NETLIST]   the tile's chain (DATABASE), in Icarus
# scripts/scan_shift.sh top         every chain of the top (TOP_DATABASE, DATABASE), in Verilator
set -euo pipefail
cd "$(dirname "$0")/.."

kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
threads=${SCAN_THREADS:-2}

write_netlist() {
    local database=$1 netlist=$2 log=$3
    if [[ ! -f $database ]]; then
        echo "SCAN FAIL no database $database"
        exit 1
    fi
    openroad -no_init -exit -threads "$threads" > "$log" 2>&1 <<TCL || { tail -20 "$log"; echo "SCAN FAIL netlist of $database"; exit 1; }
read_db $database
write_verilog $netlist
TCL
}

# TOP
if [[ ${1:-} == top ]]; then
    top_database=${TOP_DATABASE:-build/falcon_sbc/4_place.odb}
    tile_database=${DATABASE:-build/sbc_tile/4_place.odb}
    out=${SCAN_BUILD:-build/scan}/falcon_sbc
    mkdir -p "$out/models"
    start=$SECONDS

    # CHAIN LISTINGS
    # The listings give each chain's length, traced in the databases. Their own verdict is
    # shown but does not stop the shift.
    for level in sbc_tile falcon_sbc; do
        if [[ $level == sbc_tile ]]; then
            database=$tile_database
            block=()
        else
            database=$top_database
            block=(BLOCK_CHAINS="$out/sbc_tile.chains")
        fi
        rm -f "$out/$level.chains"
        env DATABASE="$database" OUTPUT="$out/$level.chains" "${block[@]}" \
            openroad -no_init -exit -threads "$threads" scripts/scan_chains.tcl > "$out/$level.chains.log" 2>&1 || true
        verdict=$(grep -E "^(PROBLEM|SCAN CHAINS)" "$out/$level.chains.log" | head -5 || true)
        if [[ -n $verdict ]]; then
            echo "$verdict"
        else
            tail -5 "$out/$level.chains.log"
        fi
        if [[ ! -s $out/$level.chains ]]; then
            echo "SCAN FAIL no chain listing of $level"
            exit 1
        fi
    done

    # NETLISTS
    # Netlists given in TOP_NETLIST and TILE_NETLIST are simulated in place of the databases' own.
    top_netlist=${TOP_NETLIST:-$out/falcon_sbc.v}
    tile_netlist=${TILE_NETLIST:-$out/sbc_tile.v}
    [[ -n ${TOP_NETLIST:-} ]] || write_netlist "$top_database" "$top_netlist" "$out/write_top.log"
    [[ -n ${TILE_NETLIST:-} ]] || write_netlist "$tile_database" "$tile_netlist" "$out/write_tile.log"
    for netlist in "$top_netlist" "$tile_netlist"; do
        if [[ ! -s $netlist ]]; then
            echo "SCAN FAIL no netlist $netlist"
            exit 1
        fi
    done

    # EXPECTED LENGTHS
    # Core chains 0 to 15, then the mem_clk and ring_clk chains, as the bench reads them.
    : > "$out/lengths.txt"
    for port in 'scan_in[0]' 'scan_in[1]' 'scan_in[2]' 'scan_in[3]' 'scan_in[4]' 'scan_in[5]' \
                'scan_in[6]' 'scan_in[7]' 'scan_in[8]' 'scan_in[9]' 'scan_in[10]' 'scan_in[11]' \
                'scan_in[12]' 'scan_in[13]' 'scan_in[14]' 'scan_in[15]' scan_mem_in scan_ring_in; do
        length=$(awk -v port="$port" '$1 == "chain" && $2 == port { print $5 }' "$out/falcon_sbc.chains")
        if [[ ! $length =~ ^[0-9]+$ ]]; then
            echo "SCAN FAIL the listing gives no chain from $port"
            exit 1
        fi
        echo "$length" >> "$out/lengths.txt"
    done

    # FLOP COUNT
    # The chains must hold every scan flop of the netlists that are simulated.
    top_flops=$(grep -cE '^\s*SDFHx[0-9]+_ASAP7_75t_[A-Z]+\s' "$top_netlist" || true)
    tile_flops=$(grep -cE '^\s*SDFHx[0-9]+_ASAP7_75t_[A-Z]+\s' "$tile_netlist" || true)
    tiles=$(grep -cE '^\s*sbc_tile\s' "$top_netlist" || true)
    flops=$((top_flops + tiles * tile_flops))
    listed=$(($(paste -sd+ "$out/lengths.txt")))
    if [[ $tiles -ne 16 || $listed -ne $flops ]]; then
        echo "SCAN FAIL the chains hold $listed flops, the netlists $flops ($top_flops in the top, $tiles tiles of $tile_flops)"
        exit 1
    fi

    # CELL MODELS
    # Yosys writes the kit cells from Liberty, one file per flavour. It leaves out the clock
    # gate, whose model is written by hand, and the cells without logic.
    cat "$top_netlist" "$tile_netlist" | grep -oE '^\s*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s' | tr -d ' ' | sort -u > "$out/models/cells.txt"
    models=()
    for flavour in $(sed -E 's/.*_ASAP7_75t_//' "$out/models/cells.txt" | sort -u); do
        commands=""
        for family in AO INVBUF OA SIMPLE SEQ; do
            for file in "$kit"/lib/NLDM/asap7sc7p5t_${family}_${flavour}VT_TT_nldm_*.lib*; do
                [[ -f $file ]] || { echo "SCAN FAIL no Liberty for $family $flavour"; exit 1; }
                commands+="read_liberty -ignore_miss_func $file; "
            done
        done
        yosys -q -p "$commands write_verilog -noattr $out/models/cells_$flavour.v" > "$out/models/yosys_$flavour.log" 2>&1 || {
            tail -5 "$out/models/yosys_$flavour.log"
            echo "SCAN FAIL cell models of flavour $flavour"
            exit 1
        }
        models+=("$out/models/cells_$flavour.v")
    done
    : > "$out/models/other_cells.v"
    while read -r cell; do
        if grep -q "^module $cell(" "${models[@]}"; then
            continue
        elif [[ $cell == ICG* ]]; then
            sed "s/ICGx1_ASAP7_75t_R/$cell/" tests/scan/clock_gate_cell.v >> "$out/models/other_cells.v"
        elif [[ $cell =~ ^(TAPCELL|FILLER|DECAP) ]]; then
            printf 'module %s;\nendmodule\n' "$cell" >> "$out/models/other_cells.v"
        else
            echo "SCAN FAIL no model for $cell"
            exit 1
        fi
    done < "$out/models/cells.txt"
    models+=("$out/models/other_cells.v" sim/fakeram7_64x256.sv sim/fakeregfile_128x64.sv)

    # COMPILE
    rm -rf "$out/obj"
    verilator --binary --timing -j "$threads" --build-jobs "$threads" --timescale 1ns/10ps \
        -Wno-fatal -Wno-lint -Wno-style --x-initial unique --top-module falcon_sbc_scan_tb -Mdir "$out/obj" \
        tests/scan/falcon_sbc_scan_tb.sv "$top_netlist" "$tile_netlist" "${models[@]}" > "$out/compile.log" 2>&1 || {
        grep -E "%Error" "$out/compile.log" | head -20
        echo "SCAN FAIL compile"
        exit 1
    }

    # SHIFT
    # Every flop starts from a random value.
    seed=${SCAN_SEED:-$((RANDOM + 1))}
    timeout 900 "$out/obj/Vfalcon_sbc_scan_tb" +lengths="$out/lengths.txt" +verilator+rand+reset+2 \
        +verilator+seed+"$seed" > "$out/run.log" 2>&1 || {
        tail -20 "$out/run.log"
        echo "SCAN FAIL simulator exit"
        exit 1
    }
    grep -E "^CHAIN" "$out/run.log" || true
    grep -E "^SCAN (PASS|FAIL)" "$out/run.log" || echo "SCAN FAIL no summary line"
    echo "scan shift: top $top_netlist ($top_flops flops), tile $tile_netlist ($tiles of $tile_flops flops), seed $seed, $((SECONDS - start)) s"
    grep -q "^SCAN PASS" "$out/run.log"
    exit
fi

# TILE
database=${DATABASE:-build/sbc_tile/3_gpl.odb}
out=${SCAN_BUILD:-build/scan}
stdcell=$kit/verilog/stdcell
mkdir -p "$out/models"

# NETLIST
# A netlist given as the argument is simulated as it is, without the database.
netlist=${1:-$out/sbc_tile.v}
if [[ $# -eq 0 ]]; then
    write_netlist "$database" "$netlist" "$out/write_netlist.log"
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
    for file in "$stdcell"/asap7sc7p5t_*_RVT_*.v "$stdcell/empty.v"; do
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
