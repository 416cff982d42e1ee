#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
source scripts/views.sh

out=${FLAT_BUILD:-build/flat_timing}
threads=${THREADS:-3}
skew_limit=100
modes=(${MODES:-func shift})
corners=(${CORNERS:-SS FF})
mkdir -p "$out"
start_time=$SECONDS

fail() {
    echo "FLAT TIMING FAIL $*"
    exit 1
}

# NETLISTS AND PARASITICS
top_netlist=${TOP_NETLIST:-$(level_netlist falcon_sbc)}
tile_netlist=${TILE_NETLIST:-$(level_netlist sbc_tile)}
command -v sta > /dev/null || fail "no sta on PATH"
for file in "$top_netlist" "$tile_netlist"; do
    [[ -s $file ]] || fail "missing $file"
done
echo "top netlist $top_netlist"
echo "tile netlist $tile_netlist"

# SESSIONS
# One session for each mode and corner, with that corner's Liberty and parasitics alone.
# The sessions run a copy of the script, since sta reads a script as it goes.
cp scripts/flat_timing.tcl "$out/flat_timing.tcl"
for corner in "${corners[@]}"; do
    top_spef=$(level_spef falcon_sbc "$corner")
    tile_spef=$(level_spef sbc_tile "$corner")
    top_spef=$(eval echo "\${TOP_SPEF_$corner:-$top_spef}")
    tile_spef=$(eval echo "\${TILE_SPEF_$corner:-$tile_spef}")
    for file in "$top_spef" "$tile_spef"; do
        [[ -s $file ]] || fail "missing $file"
    done
    echo "$corner parasitics $top_spef $tile_spef"
    for mode in "${modes[@]}"; do
        session_start=$SECONDS
        reports=$out/${mode}_$corner
        mkdir -p "$reports"
        TOP_NETLIST=$top_netlist TILE_NETLIST=$tile_netlist TOP_SPEF=$top_spef TILE_SPEF=$tile_spef \
            MODE=$mode CORNER=$corner REPORTS=$reports \
            sta -no_init -no_splash -threads "$threads" -exit "$out/flat_timing.tcl" > "$reports/sta.log" 2>&1 || {
            grep -v "Warning 1212" "$reports/sta.log" | tail -10
            fail "$mode $corner session, see $reports/sta.log"
        }
        grep -q "^NO RISING EDGE" "$reports/sta.log" || fail "$mode $corner session ended early, see $reports/sta.log"
        echo "$mode $corner: $(grep -E '^(SLACK|UNCLOCKED|NO RISING)' "$reports/sta.log" | tr '\n' ' ')($((SECONDS - session_start)) s)"
    done
done

# VERDICT
python3 - "$out" "$skew_limit" "$((SECONDS - start_time))" "${modes[*]}" "${corners[*]}" <<'PYTHON'
import os, sys
out, skew_limit, seconds = sys.argv[1], float(sys.argv[2]), sys.argv[3]
modes, corners = sys.argv[4].split(), sys.argv[5].split()
failed = []

def fail(text):
    print(f"FLAT TIMING FAIL {text}")
    sys.exit(1)

# Slack of every session
worst = {"setup": None, "hold": None}
for mode in modes:
    for corner in corners:
        figures = {}
        for line in open(f"{out}/{mode}_{corner}/sta.log"):
            fields = line.split()
            if fields[:1] == ["SLACK"]:
                if len(fields) != 3:
                    fail(f"line not understood in {mode}_{corner}/sta.log: {line.strip()}")
                figures[fields[1]] = float(fields[2])
            elif fields[:1] == ["UNCLOCKED"]:
                figures["unclocked"] = int(fields[1])
            elif fields[:3] == ["NO", "RISING", "EDGE"]:
                figures["no_edge"] = int(fields[3])
        if set(figures) != {"setup", "hold", "unclocked", "no_edge"}:
            fail(f"{mode} {corner}: slack or clock counts missing")
        if figures["unclocked"]:
            failed.append(f"{figures['unclocked']} unclocked registers in {mode} at {corner}")
        if figures["no_edge"]:
            failed.append(f"{figures['no_edge']} register clock pins without a rising edge in {mode} at {corner}")
        for check in ("setup", "hold"):
            if worst[check] is None or figures[check] < worst[check][0]:
                worst[check] = (figures[check], mode, corner)
for check in ("setup", "hold"):
    slack, mode, corner = worst[check]
    if slack < 0:
        failed.append(f"{check} {slack:.1f} ps in {mode} at {corner}")
timing = "FAIL" if failed else "PASS"
print(f"FLAT TIMING {timing} worst setup {worst['setup'][0]:.1f} ps ({worst['setup'][1]} {worst['setup'][2]}),"
      f" worst hold {worst['hold'][0]:.1f} ps ({worst['hold'][1]} {worst['hold'][2]}) in {seconds} s")

# Clock skew of the clk registers
if "func" in modes:
    skew_failed = []
    for corner in corners:
        arrivals = {"top": [], "tile": [], "macro": []}
        tiles = {}
        path = f"{out}/func_{corner}/clock_arrival.txt"
        if not os.path.exists(path):
            fail(f"no clock arrivals at {corner}")
        for line in open(path):
            fields = line.split()
            if len(fields) != 4 or fields[0] not in arrivals:
                fail(f"line not understood in {path}: {line.strip()}")
            arrivals[fields[0]].append((float(fields[1]), float(fields[2])))
            if fields[0] == "tile":
                tiles.setdefault(fields[3].split("/")[0], []).append(float(fields[1]))
        if not arrivals["top"] or not arrivals["tile"]:
            fail(f"no top or no tile registers at {corner}")

        def spread(values, side):
            times = [value[side] for value in values]
            return max(times) - min(times), min(times), max(times)

        registers = arrivals["top"] + arrivals["tile"]
        for side, name in ((0, "late"), (1, "early")):
            skew, low, high = spread(registers, side)
            top = spread(arrivals["top"], side)[0]
            tile = spread(arrivals["tile"], side)[0]
            line = (f"{corner} {name}: {len(registers)} registers {low:.1f} to {high:.1f} ps, skew {skew:.1f} ps"
                    f" (top {len(arrivals['top'])} {top:.1f}, tiles {len(arrivals['tile'])} {tile:.1f})")
            if arrivals["macro"]:
                macro = [value[side] for value in arrivals["macro"]]
                line += f", {len(macro)} macro clock pins {min(macro):.1f} to {max(macro):.1f} ps"
            print(line)
            if skew > skew_limit:
                skew_failed.append(f"{skew:.1f} ps {name} at {corner}")

        # Where the spread comes from: inside each tile, or between the tiles' clock pins
        inside = max((max(times) - min(times), name) for name, times in tiles.items())
        means = sorted((sum(times) / len(times), name) for name, times in tiles.items())
        print(f"{corner} late: {len(tiles)} tiles, widest inside {inside[1]} {inside[0]:.1f} ps,"
              f" tile means {means[0][0]:.1f} ({means[0][1]}) to {means[-1][0]:.1f} ps ({means[-1][1]})")
    verdict = "FAIL" if skew_failed else "PASS"
    print(f"CLOCK SKEW {verdict} across the hierarchy, limit {skew_limit:g} ps" +
          (f": {', '.join(skew_failed)}" if skew_failed else ""))
    failed += skew_failed

    # Central network record
    for corner in corners:
        path = f"{out}/func_{corner}/central_paths.txt"
        if not os.path.exists(path):
            fail(f"no central network paths at {corner}")
        print(f"central network, ten worst setup paths at {corner} (ps), results into the sort and broadcasts into the tiles: rank group slack arrival launch cell wire start end")
        print(open(path).read().rstrip())

sys.exit(1 if failed else 0)
PYTHON
