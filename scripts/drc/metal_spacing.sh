#!/usr/bin/env bash
# ============================================================================
# metal_spacing.sh : M1 to M3 spacing by edge length over a whole GDS
# ============================================================================
# Sign-off's drc runs the flow's deck on a sample of a large die's windows,
# and that deck's M1 to M3 spacing rules skip every gap between a short and
# a long edge. This check measures those rules of the kit's design rule
# manual on the whole layout (scripts/drc/metal_spacing.py). It passes only
# when each rule's line reads PASS, and fails on a missing or unread report.
set -uo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: $0 --gds FILE --out DIR [--threads N]" >&2
    exit 2
}
gds=
out=
threads=4
while [ $# -gt 0 ]; do
    case $1 in
        --gds) gds=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        *) usage ;;
    esac
done
[ -n "$gds" ] && [ -n "$out" ] || usage
mkdir -p "$out"
rm -f "$out/metal_spacing.txt" "$out/metal_spacing.rpt" "$out/metal_spacing.markers"
start=$SECONDS
if [ ! -f "$gds" ]; then
    echo "metal_spacing  no layout $gds  FAIL" | tee "$out/metal_spacing.rpt"
    exit 1
fi
klayout -b -r scripts/drc/metal_spacing.py -rd gds="$gds" -rd out="$out/metal_spacing.txt" \
    -rd markers="$out/metal_spacing.markers" -rd threads="$threads" >"$out/metal_spacing.log" 2>&1
code=$?

failures=0
report=$out/metal_spacing.rpt
{
    file=$out/metal_spacing.txt
    if [ $code -ne 0 ] || [ ! -f "$file" ] || [ "$(tail -n 1 "$file")" != end ]; then
        echo "metal_spacing  did not complete (exit $code), see $out/metal_spacing.log  FAIL"
        failures=1
    else
        head -n 1 "$file"
        rules=0
        while IFS= read -r line; do
            [ "$line" = end ] && continue
            case $line in
                M[1-3].S.[1-5]"  "*"  PASS") rules=$((rules + 1)) ;;
                M[1-3].S.[1-5]"  "*"  FAIL") rules=$((rules + 1)); failures=$((failures + 1)) ;;
                M[1-3]"  layer "*" missing  FAIL") failures=$((failures + 1)) ;;
                *) echo "unparsed: $line  FAIL"; failures=$((failures + 1)); continue ;;
            esac
            echo "$line"
        done < <(tail -n +2 "$file")
        if [ $rules -ne 15 ]; then
            echo "metal_spacing  $rules rule lines, 15 expected  FAIL"
            failures=$((failures + 1))
        fi
    fi
    if [ $failures -eq 0 ]; then
        echo "PASS"
    else
        echo "FAIL ($failures)"
    fi
} >"$report"
echo "metal spacing took $((SECONDS - start)) s" >>"$out/metal_spacing.log"
[ $failures -eq 0 ]
