#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat setup and hold slack by clock group
# ============================================================================
exec "$(dirname "$0")/flat_sta.sh" "$@" slack
