#!/usr/bin/env bash
# ============================================================================
# readback.sh : every hand-off view of a level read back
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: $0 fia_plane|fia [--dir DIR] [--blocks DIR] [--report FILE]" >&2
    exit 2
}

level=${1:-}
case $level in
    fia_plane|fia) shift ;;
    *) usage ;;
esac
dir=build/handoff/$level
blocks=build/handoff
report=build/handoff/$level.readback.txt
while [ $# -gt 0 ]; do
    case $1 in
        --dir)    dir=$2; shift 2 ;;
        --blocks) blocks=$2; shift 2 ;;
        --report) report=$2; shift 2 ;;
        *) usage ;;
    esac
done
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export LEVEL=$level READBACK_DIR=$dir READBACK_BLOCKS=$blocks
kit=$FLOW_HOME/platforms/asap7
logs=$(mktemp -d)
trap 'rm -rf "$logs"' EXIT

# ----------------------------------------------------------------------------
# Views expected
# ----------------------------------------------------------------------------
views=("$level.lef" "$level.def" "$level.v" "$level.pg.v" "$level.func.sdc" "$level.shift.sdc")
for corner in ss tt ff; do
    views+=("$level.$corner.lib" "$level.$corner.spef")
done
if [ "$level" = fia_plane ]; then
    views+=(fia_plane.gds)
else
    views+=(fia.gds fia_flat.gds fia.flat_func.sdc fia.flat_shift.sdc
            reports/slack.rpt reports/crossings.rpt reports/clocks.rpt)
fi

{
echo "read-back of $dir, $(date -u +%Y-%m-%dT%H:%MZ)"
failures=0
for view in "${views[@]}"; do
    if [ ! -s "$dir/$view" ]; then
        printf '%-8s %-34s %s\n' FAIL "file $view" "missing or empty"
        failures=$((failures + 1))
    fi
done

# Each tool's verdict lines are kept; a tool that stops early or prints no
# closing count fails its part.
run_part() {
    local name=$1 log=$logs/$1.log closing=$2
    shift 2
    timeout 1200 "$@" >"$log" 2>&1
    local code=$?
    grep -E '^(PASS|FAIL) ' "$log"
    grep -E '^(instances|worst setup)' "$log" | sed 's/^/         /'
    if [ $code -ne 0 ] || ! grep -q "^$closing 0$" "$log"; then
        printf '%-8s %-34s %s\n' FAIL "$name" "exit $code, last line: $(tail -n 1 "$log")"
        return 1
    fi
}

if [ $failures -eq 0 ]; then
    run_part physical "physical failures" \
        openroad -exit -no_init -threads 4 scripts/handoff/physical.tcl || failures=$((failures + 1))

    for corner in SS TT FF; do
        for mode in func shift; do
            CORNER=$corner MODE=$mode run_part "timing_${mode}_$corner" "timing failures" \
                sta -no_splash -exit scripts/handoff/timing.tcl || failures=$((failures + 1))
        done
    done

    run_part supply "supply failures" \
        sta -no_splash -exit scripts/handoff/supply_netlist.tcl || failures=$((failures + 1))
    plain=$(grep -h '^instances' "$logs/timing_func_SS.log" | head -n 1)
    supplied=$(grep -h '^instances' "$logs/supply.log" | head -n 1)
    if [ -z "$plain" ] || [ "$plain" != "$supplied" ]; then
        printf '%-8s %-34s %s\n' FAIL "netlists agree" "$level.v ${plain:-unread}, $level.pg.v ${supplied:-unread}"
        failures=$((failures + 1))
    else
        printf '%-8s %-34s %s\n' PASS "netlists agree" "$plain in both"
    fi

    size=$(awk '$1 == "SIZE" { print $2, $4; exit }' "$dir/$level.lef")
    top_metal=$(awk '/supply_pin_layer/ { print $NF; exit }' "flow/$level/settings.tcl")
    [ -n "$size" ] && [ -n "$top_metal" ] || { echo "FAIL     no size in $level.lef or no supply layer"; failures=$((failures + 1)); }
    if [ "$level" = fia_plane ]; then
        "$PYTHON_EXE" scripts/handoff/layout.py "$dir/fia_plane.gds" fia_plane "$top_metal" $size \
            "$kit/KLayout/asap7.lyp" || failures=$((failures + 1))
    else
        "$PYTHON_EXE" scripts/handoff/layout.py "$dir/fia.gds" fia "$top_metal" $size \
            "$kit/KLayout/asap7.lyp" fia_plane:4:empty || failures=$((failures + 1))
        "$PYTHON_EXE" scripts/handoff/layout.py "$dir/fia_flat.gds" fia "$top_metal" $size \
            "$kit/KLayout/asap7.lyp" fia_plane:4:full || failures=$((failures + 1))
    fi
fi

if [ $failures -eq 0 ]; then
    echo "READBACK PASS"
else
    echo "READBACK FAIL ($failures)"
fi
} | tee "$report"
grep -q '^READBACK PASS$' "$report"
