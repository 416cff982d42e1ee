#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
source scripts/views.sh

out=${POWER_BUILD:-build/idle_power}
corner=${POWER_CORNER:-TT}
limit_pct=14
revision=${BENCH_REVISION:-}     # a git revision of the bench, or empty for the working tree
threads=${THREADS:-3}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$out"
start_time=$SECONDS

fail() {
    echo "IDLE POWER FAIL $*"
    exit 1
}

# NETLISTS AND PARASITICS
top_netlist=${TOP_NETLIST:-$(level_netlist falcon_sbc)}
tile_netlist=${TILE_NETLIST:-$(level_netlist sbc_tile)}
# The kit has one set of extraction rules, so a level whose flow wrote no parasitics
# for the power corner is read with its slow corner's, and says so.
top_spef=${TOP_SPEF:-$(level_spef falcon_sbc "$corner")}
tile_spef=${TILE_SPEF:-$(level_spef sbc_tile "$corner")}
if [[ ! -s $top_spef && -z ${TOP_SPEF:-} && -s $(level_spef falcon_sbc SS) ]]; then
    echo "no $corner parasitics for falcon_sbc, reading $(level_spef falcon_sbc SS)"
    top_spef=$(level_spef falcon_sbc SS)
fi
if [[ ! -s $tile_spef && -z ${TILE_SPEF:-} && -s $(level_spef sbc_tile SS) ]]; then
    echo "no $corner parasitics for sbc_tile, reading $(level_spef sbc_tile SS)"
    tile_spef=$(level_spef sbc_tile SS)
fi
for file in "$top_netlist" "$tile_netlist" "$top_spef" "$tile_spef"; do
    [[ -s $file ]] || fail "missing $file"
done
for tool in verilator sta python3; do
    command -v $tool > /dev/null || fail "no $tool on PATH"
done
echo "top netlist $top_netlist"
echo "tile netlist $tile_netlist"
echo "top parasitics $top_spef"
echo "tile parasitics $tile_spef"

# BENCH
# The bench, its data and the macro models are staged in the build folder, from the
# working tree or from the revision given, and the run starts there so that the bench
# finds its data files by their relative paths.
bench=$out/bench
rm -rf "$bench"
mkdir -p "$bench"
stage() {
    mkdir -p "$bench/$(dirname "$1")"
    if [[ -n $revision ]]; then
        git show "$revision:$1" > "$bench/$1" || fail "no $1 at $revision"
    else
        [[ -f $1 ]] || fail "missing $1"
        cp "$1" "$bench/$1"
    fi
}
stage designs/falcon_sbc.json
stage signoff/falcon_sbc.toml
mapfile -t bench_settings < <(python3 - "$bench" <<'PYTHON'
import json, sys, tomllib
root = sys.argv[1]
bench = json.load(open(f"{root}/designs/falcon_sbc.json"))["bench"]
macros = tomllib.load(open(f"{root}/signoff/falcon_sbc.toml", "rb")).get("macro", [])
print(bench["top"])
print(bench.get("timescale", "1ns/1ps"))
print(" ".join(bench["files"]))
print(" ".join(bench.get("data", [])))
print(" ".join(model for macro in macros for model in macro.get("model", [])))
PYTHON
)
[[ ${#bench_settings[@]} -eq 5 ]] || fail "bench settings not read from designs/falcon_sbc.json"
bench_top=${bench_settings[0]}
timescale=${bench_settings[1]}
read -ra bench_files <<< "${bench_settings[2]}"
read -ra data_files <<< "${bench_settings[3]}"
read -ra macro_models <<< "${bench_settings[4]}"
[[ ${#bench_files[@]} -gt 0 && ${#macro_models[@]} -gt 0 ]] || fail "no bench files or macro models listed"
for file in "${bench_files[@]}" "${data_files[@]}" "${macro_models[@]}"; do
    stage "$file"
done
echo "bench ${revision:-working tree}: ${bench_files[*]}"

# CELL MODELS
# The kit has Verilog for the RVT cells only. The other flavours are the same logic,
# so their models are the RVT files with the cell suffix renamed. The kit's flops are
# replaced by edge-safe models (tests/power/sequential_cells.v), and a netlist with
# another sequential cell of the kit, other than a clock gate, is refused.
models=()
rm -rf "$out/models"
mkdir -p "$out/models"
replaced=$(grep -oE '^module [A-Za-z0-9]+_ASAP7_75t_R' tests/power/sequential_cells.v | awk '{print $2}' | sort)
kit_sequential=$(grep -ohE '^module [A-Za-z0-9]+_ASAP7_75t_R' "$kit"/asap7sc7p5t_SEQ_RVT_*.v | awk '{print $2}' | sort)
used=$(cat "$top_netlist" "$tile_netlist" | grep -oE '^\s*[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\s' | awk '{print $1}' | sed -E 's/_[A-Z]+$/_R/' | sort -u)
unsafe=$(comm -12 <(echo "$used") <(comm -23 <(echo "$kit_sequential") <(echo "$replaced")) | grep -v '^ICG' || true)
[[ -z $unsafe ]] || fail "no edge-safe model for $(echo $unsafe)"
for flavour in $(cat "$top_netlist" "$tile_netlist" | grep -oE '_ASAP7_75t_[A-Z]+\s' | sort -u | sed -E 's/_ASAP7_75t_//'); do
    for file in "$kit"/asap7sc7p5t_*_RVT_*.v "$kit/empty.v" tests/power/sequential_cells.v; do
        model=$out/models/$(basename "$file" .v)_$flavour.v
        awk -v replaced="$(echo $replaced)" -v own="$([[ $file == tests/* ]] && echo 1 || echo 0)" '
            BEGIN { split(replaced, names, " "); for (i in names) skip[names[i]] = 1 }
            /^module / { name = $2; sub(/\(.*/, "", name); dropping = !own && (name in skip) }
            !dropping { print }
            /^endmodule/ { dropping = 0 }' "$file" |
            sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$model"
        models+=("$model")
    done
done

# COMPILE
# The tile stays one module, so its code is compiled once for the 16 instances. Only
# the netlists' own nets are traced, with names that begin with an underscore, since
# synthesis gives most nets such names. The C++ is compiled at -O1, which took three
# quarters of the time of the default -Os on a sample of the files and still runs the
# sustained test in minutes. The image is kept until a source or this script changes.
printf '`verilator_config\nno_inline -module "sbc_tile"\ntracing_off -file "%s/*"\n' "$PWD/$out/models" > "$out/bench.vlt"
sources=("$out/bench.vlt" "${bench_files[@]/#/$bench/}" "$top_netlist" "$tile_netlist" "${macro_models[@]/#/$bench/}" "${models[@]}")
image=$out/obj/Vbench
key=$(cat "${sources[@]}" "$0" tests/power/saif_window.cpp | md5sum | cut -d' ' -f1)
if [[ -x $image && -f $out/image.key && $(cat "$out/image.key") == "$key ${sources[*]}" ]]; then
    echo "compiled image is up to date"
else
    rm -rf "$out/obj" "$out/image.key"
    compile_start=$SECONDS
    verilator --cc --exe --build --timing --trace-saif --trace-underscore \
        --prefix Vbench --top-module "$bench_top" --timescale "$timescale" \
        --x-assign fast --x-initial fast -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        -Wwarn-PINMISSING -Wwarn-WIDTHEXPAND -Wwarn-WIDTHTRUNC -Wwarn-PINCONNECTEMPTY \
        -j "$threads" --build-jobs "$threads" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" -Mdir "$out/obj" \
        "${sources[@]}" "$PWD/tests/power/saif_window.cpp" > "$out/compile.log" 2>&1 || {
        grep -E "%Error" "$out/compile.log" | head -20
        fail "compile, see $out/compile.log"
    }
    echo "$key ${sources[*]}" > "$out/image.key"
    echo "compiled in $((SECONDS - compile_start)) s"
fi

# A port of the netlist that the bench leaves open, or connects with another width,
# would leave activity out.
port_warnings=$(grep -E "^%Warning-(PINMISSING|WIDTHEXPAND|WIDTHTRUNC|PINCONNECTEMPTY): $bench/" "$out/compile.log" |
    grep -iE "missing pin|connection" || true)
if [[ -n $port_warnings ]]; then
    head -5 <<< "$port_warnings"
    fail "bench and netlist ports differ"
fi

# RUNS
# Each run goes twice: once to find its window from the bench's own figures, and
# once to write the activity of that window. Both must pass the bench.
window_figure() {
    local value
    value=$(grep -E "^FIGURE $2 [0-9.]+$" "$1" | awk '{print $3}')
    [[ $(wc -w <<< "$value") -eq 1 ]] || fail "no single FIGURE $2 in $1"
    echo "$value"
}

absolute() {
    [[ $1 == /* ]] && echo "$1" || echo "$PWD/$1"
}

image=$(absolute "$image")
for test in idle sustained; do
    run_start=$SECONDS
    log=$(absolute "$out/$test.first.log")
    (cd "$bench" && timeout 3600 "$image" +test=$test > "$log" 2>&1) || { tail -5 "$log"; fail "$test run exit"; }
    grep -q "^BENCH PASS" "$log" || { grep -E "^BENCH" "$log" | head -5; fail "$test run on the netlist did not pass"; }
    start_ns=$(window_figure "$log" window_start_ns)
    end_ns=$(window_figure "$log" window_end_ns)

    # The bench prints the window's edges to 0.1 ns, so the window opens and closes
    # at the first time step at most 50 ps before each printed time.
    saif=$(absolute "$out/$test.saif")
    log=$(absolute "$out/$test.saif.log")
    rm -f "$saif"
    open_ns=$(awk -v time="$start_ns" 'BEGIN { printf "%.3f", time - 0.05 }')
    close_ns=$(awk -v time="$end_ns" 'BEGIN { printf "%.3f", time - 0.05 }')
    (cd "$bench" && timeout 7200 "$image" +test=$test +saif_file="$saif" +saif_start_ns="$open_ns" +saif_end_ns="$close_ns" > "$log" 2>&1) ||
        { tail -5 "$log"; fail "$test traced run exit"; }
    grep -q "^BENCH PASS" "$log" || fail "$test traced run did not pass"
    [[ $(window_figure "$log" window_start_ns) == "$start_ns" && $(window_figure "$log" window_end_ns) == "$end_ns" ]] ||
        fail "$test window moved between the two runs"
    [[ -s $saif ]] || fail "no activity file $saif"
    echo "$start_ns $end_ns" > "$out/$test.window"
    echo "$test window $start_ns to $end_ns ns, simulated in $((SECONDS - run_start)) s"
done

# POWER
# The standard cells' leakage is taken from the Liberty state tables with the pins' duties
# (scripts/pin_activity.py), and OpenSTA's own leakage is printed beside it. OpenSTA gives
# a toggling cell only part of its leakage, so its figure falls as activity rises. Fillers
# and tap cells have no table, and the macros are not counted.
liberty=$(echo "source flow/common/kit.tcl; puts [kit_liberty $corner {L R SL}]" | tclsh) ||
    fail "no $corner Liberty of the kit"
leakage_options=()
for file in $liberty; do
    leakage_options+=(--liberty "$file")
done
leakage_options+=(--no-leakage "FILLER*" --no-leakage "TAPCELL*" --no-leakage "fake*")

# The sessions run a copy of the script, since sta reads a script as it goes.
cp scripts/idle_power.tcl "$out/idle_power.tcl"
for test in idle sustained; do
    python3 scripts/pin_activity.py --netlist "$top_netlist" --netlist "$tile_netlist" --top falcon_sbc \
        --scope "TOP/$bench_top/dut" "${leakage_options[@]}" "$out/$test.saif" "$out/$test.activity" \
        > "$out/$test.activity.log" 2>&1 || {
        tail -5 "$out/$test.activity.log"
        fail "$test activity not expanded to the cell pins"
    }
    grep -E "^(pin_activity: [0-9]+ of|LEAKAGE )" "$out/$test.activity.log" | sed "s/^/$test /"
    TOP_NETLIST=$top_netlist TILE_NETLIST=$tile_netlist TOP_SPEF=$top_spef TILE_SPEF=$tile_spef \
        ACTIVITY=$out/$test.activity CORNER=$corner \
        sta -no_init -no_splash -threads "$threads" -exit "$out/idle_power.tcl" > "$out/$test.power.log" 2>&1 || {
        grep -v "Warning 1212" "$out/$test.power.log" | tail -10
        fail "$test power session"
    }
    grep -E "^(ANNOTATED|CLOCK|POWER|TILES) " "$out/$test.power.log" | sed "s/^/$test /"
done

python3 - "$out" "$limit_pct" "$corner" "$((SECONDS - start_time))" "$top_spef" "$tile_spef" <<'PYTHON'
import sys
out, limit, corner, seconds, top_spef, tile_spef = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4], sys.argv[5], sys.argv[6]


def fail(text):
    print(f"IDLE POWER FAIL {text}")
    sys.exit(1)


cells = {}
for test in ("idle", "sustained"):
    groups = {}
    for line in open(f"{out}/{test}.power.log"):
        fields = line.split()
        if fields[:1] == ["POWER"]:
            if len(fields) != 6:
                fail(f"line not understood in {test}.power.log: {line.strip()}")
            groups[fields[1]] = [float(value) for value in fields[2:]]
        elif fields[:1] == ["TILES"]:
            if len(fields) != 5:
                fail(f"line not understood in {test}.power.log: {line.strip()}")
            groups["tiles"] = [float(value) for value in fields[1:]]
        elif fields[:2] == ["CLOCK", "clk"]:
            groups["toggles"] = float(fields[7])
    for line in open(f"{out}/{test}.activity.log"):
        fields = line.split()
        if fields[:1] == ["LEAKAGE"]:
            if len(fields) != 5:
                fail(f"line not understood in {test}.activity.log: {line.strip()}")
            groups["leakage"] = [float(value) for value in fields[1:4]]
    missing = {"total", "clock", "macro", "pad", "tiles", "toggles", "leakage"} - set(groups)
    if missing:
        fail(f"{test}: no power of {', '.join(sorted(missing))}")
    window = open(f"{out}/{test}.window").read().split()
    start_ns, end_ns = float(window[0]), float(window[1])
    cycles = (end_ns - start_ns) * 1e-9 * groups["toggles"] / 2

    # Internal and switching power are OpenSTA's, and the leakage is the state tables'.
    internal, switching, sta_leakage = (t - m - p for t, m, p in zip(groups["total"][:3], groups["macro"][:3], groups["pad"][:3]))
    leakage, tile_leakage, weighed = groups["leakage"]
    if sta_leakage <= 0 or abs(weighed / sta_leakage - 1) > 0.02:
        fail(f"{test}: leakage weighed as OpenSTA does is {weighed * 1e3:.4f} mW, OpenSTA gives {sta_leakage * 1e3:.4f} mW")
    total = internal + switching + leakage
    tiles = groups["tiles"][0] + groups["tiles"][1] + tile_leakage
    cells[test] = total
    print(f"{test}: test={test} window {start_ns:.1f} to {end_ns:.1f} ns ({cycles:.0f} clk cycles)")
    print(f"{test}: standard cells {total * 1e3:.3f} mW (internal {internal * 1e3:.3f}, switching {switching * 1e3:.3f},"
          f" leakage {leakage * 1e3:.4f}, OpenSTA's leakage {sta_leakage * 1e3:.4f}),"
          f" of which the clock tree {groups['clock'][3] * 1e3:.3f} mW and the 16 tiles {tiles * 1e3:.3f} mW;"
          f" macros {groups['macro'][3] * 1e3:.3f} mW not counted")
if cells["sustained"] <= 0:
    fail("sustained power is not positive")
print(f"corner {corner}, parasitics {top_spef} and {tile_spef} (each tile)")
print("counted: standard cells of the top and of the 16 tiles, with the clock tree and its clock gates;"
      " not counted: the ten SRAM macros, pads and fillers")
ratio = 100 * cells["idle"] / cells["sustained"]
verdict = "PASS" if ratio <= limit else "FAIL"
print(f"IDLE POWER {verdict} idle {cells['idle'] * 1e3:.3f} mW / sustained {cells['sustained'] * 1e3:.3f} mW"
      f" = {ratio:.2f}% (limit {limit:g}%, {corner}, gate-level activity) in {seconds} s")
sys.exit(0 if verdict == "PASS" else 1)
PYTHON
