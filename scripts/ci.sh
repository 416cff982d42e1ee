#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends on one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_CORES:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# REFERENCE MODEL
step "model tests" python3 -m pytest -q -p no:cacheprovider model

# FUNCTION
step "signoff function" signoff run signoff/falcon_sbc.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci-function

# TILE THROUGH GLOBAL PLACEMENT
step "tile flow to global placement" make tile-gpl NUM_CORES=4
step "tile early signoff" signoff run signoff/sbc_tile.toml --early build/sbc_tile/3_gpl.odb -j 4
step "tile floorplan and scan check" env DATABASE=build/sbc_tile/3_gpl.odb SETUP=flow/sbc_tile/setup.tcl \
    openroad -no_init -exit scripts/check_floorplan.tcl

# TOP SYNTHESIS ON THE TILE'S VIEWS
# The tile is not routed in CI, so the top is synthesized on the placed tile's views.
early=build/sbc_tile/early
step "tile placement and views" make tile-place tile-early-views NUM_CORES=4
step "top synthesis" make top-synth NUM_CORES=4 \
    TILE_LEF=$early/sbc_tile.lef TILE_LIB_SLOW=$early/sbc_tile_SS.lib TILE_LIB_FAST=$early/sbc_tile_FF.lib
step "top early signoff" signoff run signoff/falcon_sbc.toml --early build/falcon_sbc/1_synth.v \
    -D tile_views=$early -j 4 --out build/signoff/ci-top-early

if ((failed > 0)); then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
