#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends on one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_CORES:-8}
results=build/ci/results
mkdir -p build/ci
: > "$results"

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        echo "pass $name" >> "$results"
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        echo "FAIL $name" >> "$results"
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# REFERENCE MODEL
step "model tests" python3 -m pytest -q -p no:cacheprovider model

# FUNCTION
# The mutants check sets the length of CI, and it leaves cores idle while it builds and
# proves. The flow below therefore runs beside it on one core, and signoff takes the rest.
flow_jobs=1
function_jobs=$((jobs > flow_jobs ? jobs - flow_jobs : 1))

function_lane() {
    step "signoff function" signoff run signoff/falcon_sbc.toml --only lock,design,bench,coverage,mutants \
        -j "$function_jobs" --out build/signoff/ci-function
}

# TILE THROUGH GLOBAL PLACEMENT
# The tile is not routed in CI, so the top is synthesized on the placed tile's views.
flow_lane() {
    local early=build/sbc_tile/early
    step "staging write proof" make formal FORMAL_BUILD=build/formal
    step "tile flow to global placement" make tile-gpl NUM_CORES=$flow_jobs
    step "tile early signoff" signoff run signoff/sbc_tile.toml --early build/sbc_tile/3_gpl.odb -j $flow_jobs
    step "tile floorplan and scan check" env DATABASE=build/sbc_tile/3_gpl.odb SETUP=flow/sbc_tile/setup.tcl \
        openroad -no_init -exit scripts/check_floorplan.tcl
    step "tile placement and views" make tile-place tile-early-views NUM_CORES=$flow_jobs
    step "top synthesis" make top-synth NUM_CORES=$flow_jobs \
        TILE_LEF=$early/sbc_tile.lef TILE_LIB_SLOW=$early/sbc_tile_SS.lib TILE_LIB_FAST=$early/sbc_tile_FF.lib
    step "top early signoff" signoff run signoff/falcon_sbc.toml --early build/falcon_sbc/1_synth.v \
        -D tile_views=$early -j $flow_jobs --out build/signoff/ci-top-early
}

function_lane 2>&1 | sed -u 's/^/[function] /' &
flow_lane 2>&1 | sed -u 's/^/[flow] /'
wait

passed=$(grep -c '^pass' "$results")
failed=$(grep -c '^FAIL' "$results")
if ((failed > 0)); then
    echo "failed steps: $(sed -n 's/^FAIL //p' "$results" | paste -sd, -)"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
