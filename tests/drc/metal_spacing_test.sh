#!/usr/bin/env bash
# ============================================================================
# metal_spacing_test.sh : the metal spacing check fails on gaps under each
# rule's limit and passes on the same shapes at the limits
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."
work=build/ci/metal_spacing
rm -rf "$work"
mkdir -p "$work"
status=0

for case in bad clean; do
    klayout -b -r tests/drc/spacing_cases.py -rd case=$case -rd out=$work/$case.gds || {
        echo "FAIL: the $case layout was not written"
        exit 1
    }
    scripts/drc/metal_spacing.sh --gds $work/$case.gds --out $work/$case >$work/$case.log 2>&1
    echo $? >$work/$case.status
    cat $work/$case/metal_spacing.rpt
done

# The bad layout fails each M1 rule once and M3.S.2 once, and nothing else
expect_bad="M1.S.1 1 M1.S.2 1 M1.S.3 1 M1.S.4 1 M1.S.5 1 M2.S.1 0 M2.S.2 0 M2.S.3 0 M2.S.4 0 M2.S.5 0 M3.S.1 0 M3.S.2 1 M3.S.3 0 M3.S.4 0 M3.S.5 0"
got_bad=$(awk '/^M[0-9]\.S\./ {printf "%s%s %s", sep, $1, $2; sep=" "}' $work/bad/metal_spacing.rpt)
if [ "$got_bad" != "$expect_bad" ]; then
    echo "FAIL: bad layout gave '$got_bad', expected '$expect_bad'"
    status=1
fi
if [ "$(cat $work/bad.status)" = 0 ]; then
    echo "FAIL: the check passed the bad layout"
    status=1
fi
if [ "$(cat $work/clean.status)" != 0 ]; then
    echo "FAIL: the check failed the clean layout"
    status=1
fi
[ $status = 0 ] && echo "metal spacing test PASS"
exit $status
