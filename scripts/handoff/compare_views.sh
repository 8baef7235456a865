#!/usr/bin/env bash
# ============================================================================
# compare_views.sh : top through the partition's views against flat timing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

top=build/handoff/fia
plane=build/handoff/fia_plane
flat=build/reports/flat
out=build/reports/views
report=build/reports/views.rpt
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# A view may read a path through a partition pin at most this much more
# optimistically than flat timing. Larger errors would hide misses that the
# top's hold and setup repair work to within a few ps.
tolerance=10

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
sessions=()
inputs=("$top/fia.v")
for mode in func shift; do
    inputs+=("$top/fia.$mode.sdc")
    for corner in SS TT FF; do
        sessions+=("$mode $corner")
        inputs+=("$flat/boundary.$mode.$corner.txt")
    done
done
for corner in ss tt ff; do
    inputs+=("$top/fia.$corner.spef" "$plane/fia_plane.$corner.lib")
done
missing=0
for path in "${inputs[@]}"; do
    if [ ! -s "$path" ]; then
        echo "compare_views: missing $path" >&2
        missing=$((missing + 1))
    fi
done
if [ $missing -gt 0 ]; then
    echo "compare_views: $missing input(s) missing; the top's hand-off and make flat-timing come first" >&2
    exit 1
fi

# ----------------------------------------------------------------------------
# Sessions through the views
# ----------------------------------------------------------------------------
mkdir -p "$out"
rm -f "$out"/*
for session in "${sessions[@]}"; do
    set -- $session
    COMPARE_MODE=$1 COMPARE_CORNER=$2 COMPARE_TOP=$top COMPARE_PLANE=$plane COMPARE_OUT=$out \
        timeout 1200 sta -no_splash -exit scripts/handoff/compare_session.tcl >"$out/$1.$2.log" 2>&1
    echo $? >"$out/$1.$2.status"
done

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# Lines are matched on check, direction, partition, mode and corner. Each
# needs both figures, and the view's may exceed flat's by the tolerance.
failures=0
{
    echo "boundary slack of fia through the partition's views against flat timing, tolerance $tolerance ps"
    printf '%-5s %-2s %-14s %-9s %9s %9s %9s  %s\n' mode corner check partition view flat difference verdict
    for session in "${sessions[@]}"; do
        set -- $session
        mode=$1 corner=$2
        view_file=$out/boundary.$mode.$corner.txt
        flat_file=$flat/boundary.$mode.$corner.txt
        for file in "$view_file" "$flat_file"; do
            if [ ! -f "$file" ] || [ "$(tail -n 1 "$file")" != end ]; then
                echo "session $mode $corner: $file incomplete, see $out/$mode.$corner.log  FAIL"
                failures=$((failures + 1))
                continue 2
            fi
        done
        while read -r kind _ _ check direction plane value _; do
            [ "$kind" = boundary ] || continue
            flat_value=$(awk -v c="$check" -v d="$direction" -v p="$plane" \
                '$1 == "boundary" && $4 == c && $5 == d && $6 == p { print $7 }' "$flat_file")
            verdict=PASS
            if [ -z "$flat_value" ] || [ "$flat_value" = missing ] || [ "$value" = missing ]; then
                difference=-
                verdict=FAIL
            else
                difference=$(awk -v v="$value" -v f="$flat_value" 'BEGIN { printf "%.1f", v - f }')
                awk -v d="$difference" -v t="$tolerance" 'BEGIN { exit !(d > t) }' && verdict=FAIL
            fi
            [ $verdict = PASS ] || failures=$((failures + 1))
            printf '%-5s %-2s %-14s %-9s %9s %9s %9s  %s\n' "$mode" "$corner" "$check $direction" "$plane" \
                "$value" "${flat_value:-none}" "$difference" "$verdict"
        done <"$view_file"
    done
    if [ $failures -eq 0 ]; then echo PASS; else echo "FAIL ($failures)"; fi
} >"$report"
cat "$report"
mkdir -p "$top/reports"
cp "$report" "$top/reports/views.rpt"
[ $failures -eq 0 ]
