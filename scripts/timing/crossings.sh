#!/usr/bin/env bash
# ============================================================================
# crossings.sh : flat worst slack of each clock crossing
# ============================================================================
exec "$(dirname "$0")/flat_sta.sh" "$@" crossings
