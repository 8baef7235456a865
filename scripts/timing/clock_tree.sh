#!/usr/bin/env bash
# ============================================================================
# clock_tree.sh : flat clock insertion delay and skew
# ============================================================================
exec "$(dirname "$0")/flat_sta.sh" "$@" clocks
