# Golmud-PMU build: models, bench, both flow levels and sign-off.
SHELL := /bin/bash
ROOT := $(abspath .)
THREADS ?= 8
.DEFAULT_GOAL := all

include flow/pmu.mk
include flow/pmu_cluster.mk

.PHONY: all model ci ci-signoff ci-flow signoff clean

all: top-place

# MODEL CHECKING
# Outside CI: the Murphi runs need rumur from Debian's packages.
model:
	bash model/run_models.sh

# CONTINUOUS INTEGRATION
ci: ci-signoff ci-flow

ci-signoff:
	signoff run signoff/pmu.toml --only lock,design,bench -j $(THREADS) --out build/ci/pmu
	signoff run signoff/pmu_cluster.toml --only lock,design,bench -j $(THREADS) --out build/ci/pmu_cluster

ci-flow: pmu-place
	signoff run signoff/pmu.toml --early build/pmu/5_place.odb -j $(THREADS) --out build/ci/pmu_early

clean:
	rm -rf build/*
