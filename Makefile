# ============================================================================
# Makefile : build, test and sign-off of Modicane-FIA
# ============================================================================

NUM_CORES ?= 8

include flow/flow.mk

.PHONY: all test model bench signoff signoff-plane signoff-top clean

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
signoff: signoff-plane signoff-top

signoff-plane:
	signoff run signoff/fia_plane.toml

signoff-top: signoff-plane
	signoff run signoff/fia.toml

clean:
	rm -rf build/*
