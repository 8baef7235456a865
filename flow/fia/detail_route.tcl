# ============================================================================
# detail_route.tcl : detailed routing of the top, with a bound on its passes
# ============================================================================
# The shared stage runs the router until no violation is left or to its
# limit of 64 passes. On the top, run top-route-4 fell from 56,251
# violations after its first pass to 199 after its twelfth (about 3.3 h on
# 11 threads) and to 123 after its fourteenth, with passes of 12 to 18
# minutes and 12 minimum-rectangle misses on M6 unchanged from the eleventh
# pass on. The router's end iteration is the number of its last pass,
# counted from 0. Thirteen passes (157 violations in run top-route-5) take
# about three hours, and four took 58 minutes on 14 threads from 55,345 to
# 3,648 violations (run top-route-6), so the top stops after four passes
# to leave time for its ECO, final and sign-off stages in one working day.
# What is left is the routed database's to repair.

set settings(route_iterations) 3
source [file join [file dirname [info script]] .. scripts detail_route.tcl]
