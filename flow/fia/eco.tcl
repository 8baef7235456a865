# ============================================================================
# eco.tcl : fia settings of the repair on extracted wires (eco_repair.tcl,
# eco_route.tcl), kept apart so that the stages before it keep their inputs
# ============================================================================

# Margins of the design-rule repair. Sign-off of the routed top found 646
# slews over the limit at the slow corner (run top-signoff-2) where repair
# on global routes had left none: long nets estimated on global routes
# come out slower once extracted.
set settings(eco_slew_margin) 10
set settings(eco_cap_margin)  10

# Target of the clock-slew pass at the typical corner, under sign-off's
# 60 ps, and the distance beyond which a leaf buffer moves to its registers
set settings(eco_clock_slew_ps) 50
set settings(eco_clock_move_um) 15

# The detailed router's end iteration in the routing session after the
# repair (passes 0 to this number). In run top-eco-1 the first pass ended
# with 26,191 violations and the second with 1,914; the third stopped at
# 80% of the die with DRT-1231 (no access point for a flop's D pin that no
# repair had touched), and no database was written. The bound is one until
# that is understood.
set settings(eco_route_iterations) 1

