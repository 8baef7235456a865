#!/usr/bin/env bash
# ============================================================================
# flat_sta.sh : flat OpenSTA sessions and their reports
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: $0 [--top DIR] [--plane DIR] [--out DIR] [--jobs N] [--no-spef] [slack] [crossings] [clocks] [boundary]" >&2
    exit 2
}

top=build/signoff/fia
plane=build/signoff/fia_plane
out=build/reports
jobs=4
spef=1
parts=()
while [ $# -gt 0 ]; do
    case $1 in
        --top)     top=$2; shift 2 ;;
        --plane)   plane=$2; shift 2 ;;
        --out)     out=$2; shift 2 ;;
        --jobs)    jobs=$2; shift 2 ;;
        # Development only: netlists of placed databases have no SPEF.
        --no-spef) spef=0; shift ;;
        slack|crossings|clocks|boundary) parts+=("$1"); shift ;;
        *) usage ;;
    esac
done
[ ${#parts[@]} -gt 0 ] || parts=(slack crossings clocks boundary)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# Clock figures are taken in func only, since shift runs every register on
# core_clk through the bypass muxes.
sessions=()
for mode in func shift; do
    for corner in SS TT FF; do
        sessions+=("$mode $corner")
    done
done

mkdir -p "$out/flat"
rm -f "$out"/flat/*
start=$SECONDS

run_session() {
    local mode=$1 corner=$2 session_parts=()
    for part in "${parts[@]}"; do
        [ "$part" = clocks ] && [ "$mode" != func ] && continue
        session_parts+=("$part")
    done
    [ ${#session_parts[@]} -gt 0 ] || return 0
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP=$top FLAT_PLANE=$plane FLAT_OUT=$out/flat \
        FLAT_SPEF=$spef FLAT_PARTS="${session_parts[*]}" \
        sta -no_splash -exit scripts/timing/flat_session.tcl >"$out/flat/$mode.$corner.log" 2>&1
    echo $? >"$out/flat/$mode.$corner.status"
}
export -f run_session
export top plane out spef
export parts_list="${parts[*]}"

printf '%s\n' "${sessions[@]}" | xargs -P "$jobs" -L 1 bash -c \
    'parts=($parts_list); run_session "$0" "$1"'

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# A figure line ends in PASS or FAIL. A session that stopped, a part file
# without its end line or any other line fails the report.
status=0
for part in "${parts[@]}"; do
    report=$out/$part.rpt
    failures=0
    {
        echo "flat $part of fia, top $top, partition $plane, parasitics $([ $spef = 1 ] && echo SPEF || echo none)"
        for session in "${sessions[@]}"; do
            set -- $session
            mode=$1 corner=$2
            [ "$part" = clocks ] && [ "$mode" != func ] && continue
            file=$out/flat/$part.$mode.$corner.txt
            code=$(cat "$out/flat/$mode.$corner.status" 2>/dev/null || echo missing)
            if [ "$code" != 0 ] || [ ! -f "$file" ] || [ "$(tail -n 1 "$file")" != end ]; then
                echo "session   $mode $corner did not complete (exit $code), see $out/flat/$mode.$corner.log  FAIL"
                failures=$((failures + 1))
                continue
            fi
            while IFS= read -r line; do
                [ "$line" = end ] && continue
                case $line in
                    *"  PASS") ;;
                    *"  FAIL") failures=$((failures + 1)) ;;
                    *) echo "unparsed: $line  FAIL"; failures=$((failures + 1)); continue ;;
                esac
                echo "$line"
            done <"$file"
        done
        if [ $failures -eq 0 ]; then
            echo "PASS"
        else
            echo "FAIL ($failures)"
        fi
    } >"$report"
    cat "$report"
    echo
    [ $failures -eq 0 ] || status=1
done

echo "flat sessions took $((SECONDS - start)) s"
exit $status
