#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_root=${1:-.}                # another RTL tree, such as a mutated copy
out=${XCHECK_BUILD:-build/xcheck}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# SOURCES
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/falcon_sbc.json"))["files"]))')
sources=(tests/xcheck/falcon_sbc_xcheck_tb.sv)
for file in "${rtl[@]}"; do
    sources+=("$rtl_root/$file")
done
sources+=(sim/*.sv)

# The kit file carries the ICG and DFFASRHQN models with the primitives they use.
# Icarus reports "sorry" for the ifnone edge paths of DFFASRHQN and ignores them,
# which costs nothing here because the run has no delays.
sources+=("$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v")

for file in "${sources[@]}"; do
    if [[ ! -f $file ]]; then
        echo "XCHECK FAIL missing $file"
        exit 1
    fi
done

# COMPILE
# Icarus needs about 25 minutes to elaborate the 16 tiles, while the run takes
# seconds, so the compiled image is kept until a source or this script changes.
# The image records its source list, so a tree given as the argument never
# reuses an image compiled from another, and takes the time the compile
# started, so an edit made during the compile makes it stale.
image=$out/xcheck.vvp
listing=$out/xcheck.sources
stale=yes
if [[ -f $image ]] && [[ -f $listing ]] && [[ $(cat "$listing") == "${sources[*]}" ]] &&
    [[ -z $(find "${sources[@]}" "$0" designs/falcon_sbc.json -newer "$image" 2>/dev/null) ]]; then
    stale=no
fi
if [[ $stale == yes ]]; then
    rm -f "$image" "$listing"
    start=$SECONDS
    touch "$out/compile.start"
    iverilog -g2012 -o "$image.partial" -s falcon_sbc_xcheck_tb "${sources[@]}" > "$out/compile.log" 2>&1 || {
        grep -v "sorry: ifnone" "$out/compile.log" | tail -20
        echo "XCHECK FAIL compile"
        exit 1
    }
    mv "$image.partial" "$image"
    touch -r "$out/compile.start" "$image"
    echo "${sources[*]}" > "$listing"
    echo "compiled in $((SECONDS - start)) s"
else
    echo "compiled image is up to date"
fi

# RUN
start=$SECONDS
status=0
timeout 600 vvp -n "$image" > "$out/run.log" 2>&1 || status=$?
echo "ran in $((SECONDS - start)) s"
if [[ $status -ne 0 ]]; then
    tail -20 "$out/run.log"
    echo "XCHECK FAIL simulator exit $status"
    exit 1
fi
grep -E "^(UNKNOWN|ERROR)" "$out/run.log" | head -20 || true
grep -E "^XCHECK (PASS|FAIL)" "$out/run.log" || echo "XCHECK FAIL no summary line"
grep -q "^XCHECK PASS" "$out/run.log"
