# Final netlist and parasitics of a level, sourced by the flat timing and power scripts.
# A signoff run leaves them in its out folder (TOP_OUT, TILE_OUT), and the flow in its
# build folder. The first candidate that exists is taken, or else the first one, so that
# the caller reports the missing file by name.

TOP_OUT=${TOP_OUT:-build/signoff/falcon_sbc}
TILE_OUT=${TILE_OUT:-build/signoff/sbc_tile}
BUILD_ROOT=${BUILD_ROOT:-build}

first_file() {
    local file
    for file in "$@"; do
        if [[ -f $file ]]; then
            echo "$file"
            return
        fi
    done
    echo "$1"
}

level_out() {
    case $1 in
        falcon_sbc) echo "$TOP_OUT" ;;
        sbc_tile) echo "$TILE_OUT" ;;
        *) echo "unknown level $1" >&2; return 1 ;;
    esac
}

level_netlist() {
    first_file "$(level_out "$1")/layout/final.v" "$BUILD_ROOT/$1/final.v" "$BUILD_ROOT/$1/$1.v"
}

level_spef() {
    first_file "$(level_out "$1")/parasitics/$2.spef" "$BUILD_ROOT/$1/$1_$2.spef" "$BUILD_ROOT/$1/handoff/$1_$2.spef"
}
