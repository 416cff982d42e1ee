#!/usr/bin/env bash
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
handoff=$(cd "${1:?usage: scripts/handoff_check.sh HANDOFF_DIR}" && pwd) || exit 1
kit=${KIT:-$FLOW_HOME/platforms/asap7}
manifest=$handoff/falcon_sbc.manifest
work=${READBACK_DIR:-$handoff/readback}
rm -rf "$work"
mkdir -p "$work"
reads=0
failures=0

# Files of one cell and view from the manifest, with the corner given or for any corner
views() {
    awk -v cell="$1" -v view="$2" -v corner="${3:--}" -v package="$handoff" -v kit="$kit" '
        /^#/ || NF != 5 { next }
        $1 == cell && $2 == view && ($3 == corner || $3 == "any") {
            print ($4 == "kit" ? kit : package) "/" $5
        }' "$manifest"
}

# Netlist libraries of one corner: standard cells, macros and the tile
libraries() {
    echo $(views asap7sc7p5t liberty "$1") $(views fakeram7_64x256 liberty "$1") \
        $(views fakeregfile_128x64 liberty "$1") $(views sbc_tile liberty "$1")
}

# The kit's own Liberty files give STA-1212 (a timing group on an output pin) on a few
# cells, which the flow suppresses too. The tile's netlist keeps its fill and tap cells,
# which have no timing view and no signal pins. Every other warning or error fails the read.
problems() {
    grep -E '^(Warning|Error)|\[(WARNING|ERROR)|^ERROR|^WARNING' "$1" |
        grep -vE "^Warning 1212: $kit/lib/" |
        grep -vE "^Warning 198: .*/sbc_tile\.v line [0-9]+, module (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(L|R|SL) not found" || true
}

read_view() {
    local name=$1 log=$work/$1.log status
    shift
    reads=$((reads + 1))
    "$@" >"$log" 2>&1
    status=$?
    local found
    found=$(problems "$log")
    if ((status != 0)) || [[ -n $found ]]; then
        failures=$((failures + 1))
        echo "READ FAIL $name (exit $status, $(grep -c . <<<"$found") warnings or errors, $log)"
        [[ -n $found ]] && head -n 5 <<<"$found" | sed 's/^/    /'
        ((status != 0)) && tail -n 3 "$log" | sed 's/^/    /'
    else
        echo "READ PASS $name: $(grep -E '^(slack|annotation|model|tile|falcon_sbc|sbc_tile|fake)' "$log" | paste -sd ';' -)"
    fi
}

# MANIFEST
if [[ ! -s $manifest ]]; then
    echo "HANDOFF CHECK FAIL: no manifest $manifest"
    exit 1
fi
missing=0
while read -r cell view corner location file; do
    [[ $cell == \#* || -z $cell ]] && continue
    path=$([[ $location == kit ]] && echo "$kit/$file" || echo "$handoff/$file")
    if [[ ! -s $path ]]; then
        echo "MISSING $cell $view $corner $path"
        missing=$((missing + 1))
    fi
done <"$manifest"
reads=$((reads + 1))
if ((missing > 0)); then
    failures=$((failures + 1))
    echo "READ FAIL manifest: $missing files missing"
else
    echo "READ PASS manifest: $(grep -vc '^#' "$manifest") files present"
fi

# TIMING VIEWS, NETLISTS, PARASITICS AND CONSTRAINTS IN OPENSTA
for corner in SS TT FF; do
    read_view "model_$corner" env VIEW=model WORK="$work" CORNER=$corner LIBERTY="$(views falcon_sbc liberty $corner)" \
        sta -no_init -exit -threads 1 "$here/handoff_sta.tcl"
    read_view "netlist_func_$corner" env VIEW=netlist MODE=func WORK="$work" LIBERTY="$(libraries $corner)" \
        NETLIST="$(views falcon_sbc netlist)" SPEF="$(views falcon_sbc spef $corner)" SDC="$(views falcon_sbc sdc func)" \
        sta -no_init -exit -threads 1 "$here/handoff_sta.tcl"
    read_view "tile_$corner" env VIEW=tile WORK="$work" LIBERTY="$(views asap7sc7p5t liberty $corner)" \
        NETLIST="$(views sbc_tile netlist)" SPEF="$(views sbc_tile spef $corner)" \
        sta -no_init -exit -threads 1 "$here/handoff_sta.tcl"
done
read_view netlist_shift_SS env VIEW=netlist MODE=shift WORK="$work" LIBERTY="$(libraries SS)" \
    NETLIST="$(views falcon_sbc netlist)" SPEF="$(views falcon_sbc spef SS)" SDC="$(views falcon_sbc sdc shift)" \
    sta -no_init -exit -threads 1 "$here/handoff_sta.tcl"

# ABSTRACTS IN OPENROAD
read_view lef env WORK="$work" LEFS="$(views asap7sc7p5t lef | head -n 1) $(views falcon_sbc lef) $(views sbc_tile lef)" \
    openroad -no_init -exit -threads 1 "$here/handoff_lef.tcl"

# LAYOUT IN KLAYOUT
read -r width height <"$work/outline.txt" 2>/dev/null || { width=0; height=0; }
read_view gds klayout -b -rd gds="$(views falcon_sbc gds)" -rd width="$width" -rd height="$height" \
    -r "$here/handoff_gds.py"

# SCAN CHAIN DESCRIPTION
# Every chain that the description lists must start and end on ports of the netlist.
reads=$((reads + 1))
chains=$(awk '$1 == "chain" && NF >= 4 { print $2; print $3 }' "$(views falcon_sbc scan)" 2>/dev/null)
unknown=0
for port in $chains; do
    awk -v port="$port" '$1 == port { found = 1 } END { exit !found }' "$work/ports_netlist.txt" 2>/dev/null ||
        unknown=$((unknown + 1))
done
if [[ -z $chains ]] || ((unknown > 0)); then
    failures=$((failures + 1))
    echo "READ FAIL scan: $(($(wc -w <<<"$chains") / 2)) chains, $unknown scan ports not in the netlist"
else
    echo "READ PASS scan: $(($(wc -w <<<"$chains") / 2)) chains, every scan port in the netlist"
fi

# PORTS OF THE NETLIST, THE TIMING MODELS AND THE ABSTRACT
reads=$((reads + 1))
differ=0
for ports in "$work"/ports_liberty_*.txt "$work/ports_lef.txt"; do
    if [[ ! -s $ports || ! -s $work/ports_netlist.txt ]] || ! cmp -s "$work/ports_netlist.txt" "$ports"; then
        echo "PORTS DIFFER netlist and $(basename "$ports")"
        differ=$((differ + 1))
    fi
done
if ((differ > 0)); then
    failures=$((failures + 1))
    echo "READ FAIL ports"
else
    echo "READ PASS ports: $(grep -c . "$work/ports_netlist.txt") in the netlist, the three timing models and the abstract"
fi

echo "HANDOFF CHECK $( ((failures == 0)) && echo PASS || echo FAIL): $((reads - failures)) of $reads reads clean"
((failures == 0))
