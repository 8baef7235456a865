#!/usr/bin/env bash
# ============================================================================
# physical.sh : utilization, channel and SLVT report of both levels
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: $0 [--plane ODB] [--top ODB] [--out DIR]" >&2
    exit 2
}

plane=build/fia_plane/9_final.odb
top=build/fia/9_final.odb
out=build/reports
while [ $# -gt 0 ]; do
    case $1 in
        --plane) plane=$2; shift 2 ;;
        --top)   top=$2; shift 2 ;;
        --out)   out=$2; shift 2 ;;
        *) usage ;;
    esac
done

mkdir -p "$out/physical"
rm -f "$out"/physical/*
start=$SECONDS

for level in fia_plane fia; do
    odb=$([ $level = fia ] && echo "$top" || echo "$plane")
    PHYSICAL_LEVEL=$level PHYSICAL_ODB=$odb PHYSICAL_OUT=$out/physical/$level.txt \
        openroad -no_splash -exit scripts/physical/physical.tcl >"$out/physical/$level.log" 2>&1 &
done
wait

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
failures=0
report=$out/physical.rpt
{
    echo "physical figures, partition $plane, top $top"
    for level in fia_plane fia; do
        file=$out/physical/$level.txt
        if [ ! -f "$file" ] || [ "$(tail -n 1 "$file")" != end ]; then
            echo "physical  $level did not complete, see $out/physical/$level.log  FAIL"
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
echo "physical figures took $((SECONDS - start)) s"
[ $failures -eq 0 ]
