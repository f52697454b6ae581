SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/lib/kit.mk
include flow/tile.mk
-include flow/top.mk
-include flow/checks.mk

# CI: model tests, the sign-off's quick groups with mutants on both levels, each level's flow through global
# placement with its checks, the early sign-off of both levels, and the bench at 8 lanes
CI_SIGNOFF ?= lock,design,bench,mutants
CI_SIGNOFF_CORES ?= 6
.PHONY: ci ci-model ci-signoff-tile ci-signoff-top ci-lanes8
ci-model:
	python3 -m pytest -q model
ci-signoff-tile:
	signoff run signoff/c3d_tile.toml -j $(CI_SIGNOFF_CORES) --only $(CI_SIGNOFF) --out build/signoff/c3d_tile.ci
ci-signoff-top:
	signoff run signoff/c3d_top.toml -j $(CI_SIGNOFF_CORES) --only $(CI_SIGNOFF) --out build/signoff/c3d_top.ci
ci-lanes8:
	tb/run_bench.sh --lanes 8 --jobs 8
ci: ci-model ci-signoff-tile ci-signoff-top $(CI_TARGETS) ci-lanes8
	@echo "ci: every step passed"
