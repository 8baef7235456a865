#!/usr/bin/env bash
# ============================================================================
# handoff.sh : hand-off views of one level
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

level=${1:-}
case $level in
    fia_plane|fia) ;;
    *) echo "usage: $0 fia_plane|fia" >&2; exit 2 ;;
esac
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export QT_QPA_PLATFORM=offscreen
threads=${HANDOFF_THREADS:-4}
build=build/$level
out=build/handoff/$level
plane=build/fia_plane
flat=build/reports

fail() {
    echo "handoff $level: $*" >&2
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The hand-off never starts the flow. Every input must exist and be current,
# or the level's part fails here with the list of what is missing.
inputs=("$build/9_final.odb" "$build/9_final.gds" "$build/9_final.def" "$build/9_final.v"
        "$plane/fia_plane.lef" "$plane/fia_plane.ss.lib" "$plane/fia_plane.tt.lib" "$plane/fia_plane.ff.lib")
if [ "$level" = fia ]; then
    inputs+=("$plane/9_final.gds" "$flat/slack.rpt" "$flat/crossings.rpt" "$flat/clocks.rpt")
fi

missing=0
for path in "${inputs[@]}"; do
    if [ ! -s "$path" ]; then
        echo "handoff $level: missing $path" >&2
        missing=$((missing + 1))
    fi
done
if [ $missing -gt 0 ]; then
    [ "$level" = fia ] && fail "$missing input(s) missing; they come from make final-top and make flat-timing"
    fail "$missing input(s) missing; they come from make final-plane and make abstract-plane"
fi

# A stamp that no longer matches its inputs means make would rebuild.
stamps=("$build/9_final.sha256" "$plane/fia_plane.sha256")
for stamp in "${stamps[@]}"; do
    [ -s "$stamp" ] || fail "missing $stamp"
    sha256sum --check --quiet "$stamp" >/dev/null 2>&1 || fail "$stamp no longer matches its inputs, so its outputs are stale"
done

# Flat reports older than the top's database were made from an earlier top.
if [ "$level" = fia ]; then
    for report in "$flat/slack.rpt" "$flat/crossings.rpt" "$flat/clocks.rpt"; do
        [ "$report" -nt "$build/9_final.odb" ] || fail "$report is older than $build/9_final.odb"
        tail -n 1 "$report" | grep -Eq '^(PASS|FAIL \([0-9]+\))$' || fail "$report has no verdict line"
    done
fi

rm -rf "$out"
mkdir -p "$out" "$build/logs"

# ----------------------------------------------------------------------------
# Timing models and abstract of the top
# ----------------------------------------------------------------------------
# The partition's are the flow's own views. The top's are written the same
# way, one corner a session from an SDC without drivers, and then take the
# host and forwarded-clock arcs that the model leaves out.
if [ "$level" = fia ]; then
    for corner in SS TT FF; do
        for script in abstract view_arcs_top; do
            LEVEL=fia CORNER=$corner STAGE=9_final VIEW=fia \
                openroad -exit -no_init -threads "$threads" -log "$build/logs/fia_${corner}_$script.log" \
                "flow/scripts/$script.tcl" >/dev/null || fail "top view at $corner failed, see $build/logs/fia_${corner}_$script.log"
        done
    done
fi

# ----------------------------------------------------------------------------
# Parasitics, netlist with supply pins, constraints
# ----------------------------------------------------------------------------
sessions=("SS func spef sdc netlist" "SS shift sdc" "TT func spef" "FF func spef")
for session in "${sessions[@]}"; do
    set -- $session
    corner=$1 mode=$2
    shift 2
    LEVEL=$level CORNER=$corner MODE=$mode VIEWS="$*" HANDOFF_DIR=$out \
        openroad -exit -no_init -threads "$threads" -log "$build/logs/handoff_${corner}_$mode.log" \
        flow/scripts/handoff.tcl >/dev/null || fail "session $corner $mode failed, see $build/logs/handoff_${corner}_$mode.log"
done

# ----------------------------------------------------------------------------
# Copies of the flow's views
# ----------------------------------------------------------------------------
cp "$build/9_final.v"   "$out/$level.v"
cp "$build/9_final.def" "$out/$level.def"
for corner in ss tt ff; do
    cp "$build/$level.$corner.lib" "$out/$level.$corner.lib"
done
cp "$build/$level.lef" "$out/$level.lef"

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
if [ "$level" = fia_plane ]; then
    cp "$build/9_final.gds" "$out/fia_plane.gds"
else
    cp "$build/9_final.gds" "$out/fia_flat.gds"
    "$PYTHON_EXE" flow/scripts/handoff_gds.py "$build/9_final.gds" "$out/fia.gds" fia_plane \
        || fail "the top's GDS with partition references failed"
fi

# ----------------------------------------------------------------------------
# Flat constraints and reports of the top
# ----------------------------------------------------------------------------
if [ "$level" = fia ]; then
    cp constraints/fia.flat_func.sdc constraints/fia.flat_shift.sdc "$out/"
    mkdir -p "$out/reports"
    cp "$flat/slack.rpt" "$flat/crossings.rpt" "$flat/clocks.rpt" "$out/reports/"
fi

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
{
    echo "# $level hand-off from commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD || echo ' with local changes')"
    (cd "$out" && find . -type f ! -name MANIFEST | sort | xargs sha256sum)
} >"$out/MANIFEST"
echo "handoff $level: $(grep -vc '^#' "$out/MANIFEST") files in $out"
