# ============================================================================
# Makefile : build, test and sign-off of Modicane-FIA
# ============================================================================

NUM_CORES ?= 8

include flow/flow.mk

.PHONY: all test model bench signoff signoff-plane signoff-top handoff handoff-plane handoff-top clean

all: place-plane place-top

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------
test:
	scripts/ci_test.sh

bench:
	signoff run signoff/fia.toml --only lock,design,bench

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------
model:
	$(MAKE) -C model/murphi model

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels from the RTL to GDS, each signed off, then the project's own
# reports on the final netlists and databases. A failing step stops make.
# Clock arrivals of the top's gated-tree stage on placement estimates and
# on global routes without repair, by band leaf, with the latest registers'
# clock paths (runs top-grt-8 and top-grt-10)
.PHONY: clock-routes-top
clock-routes-top: build/fia/6_cts.odb
	LEVEL=fia STAGE=6_cts.odb OUT=build/fia/clock_routes FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -threads $(NUM_CORES) -log build/fia/logs/clock_routes.log \
	    scripts/timing/clock_routes.tcl
	scripts/timing/clock_routes.py build/fia/clock_routes 5 | tee build/fia/reports/clock_routes.txt

.PHONY: xcheck scan-flush physical flat-timing metal-spacing metal-spacing-plane metal-spacing-top
signoff: signoff-plane signoff-top xcheck scan-flush physical flat-timing metal-spacing

signoff-plane: gds-plane
	signoff run signoff/fia_plane.toml -j $(NUM_CORES)

signoff-top: gds-top abstract-plane signoff-plane
	signoff run signoff/fia.toml -j $(NUM_CORES)

xcheck:
	scripts/xcheck/run.sh

scan-flush: final-plane final-top
	scripts/scan_flush/run.sh fia_plane build/fia_plane/9_final.v
	scripts/scan_flush/run.sh fia build/fia/9_final.v build/fia_plane/9_final.v

physical: final-plane final-top
	scripts/physical/physical.sh

flat-timing: signoff-plane signoff-top
	scripts/timing/flat_sta.sh

# M1 to M3 spacing by edge length on each level's whole GDS, which
# sign-off's drc reads in sampled windows with a deck that skips gaps
# between short and long edges
metal-spacing: metal-spacing-plane metal-spacing-top

metal-spacing-plane: gds-plane
	scripts/drc/metal_spacing.sh --gds build/fia_plane/9_final.gds \
	    --out build/reports/metal_spacing/fia_plane --threads $(NUM_CORES)

metal-spacing-top: gds-top
	scripts/drc/metal_spacing.sh --gds build/fia/9_final.gds \
	    --out build/reports/metal_spacing/fia --threads $(NUM_CORES)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# Views of each level from its final database, each read back. These rules
# never start the flow, so a level whose final database or flat reports are
# missing or stale fails here and names what is missing.
handoff: handoff-plane handoff-top

handoff-plane:
	flow/scripts/handoff.sh fia_plane
	scripts/handoff/readback.sh fia_plane

handoff-top: handoff-plane
	flow/scripts/handoff.sh fia
	scripts/handoff/readback.sh fia
	scripts/handoff/compare_views.sh

clean:
	rm -rf build/*
