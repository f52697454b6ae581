SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/lib/kit.mk
include flow/tile.mk
-include flow/top.mk

# CI: the sign-off's quick groups on each level, then each level's flow targets
CI_SIGNOFF ?= lock,design,bench
.PHONY: ci ci-signoff
ci: ci-signoff $(CI_TARGETS)
ci-signoff:
	signoff run signoff/c3d_tile.toml --only $(CI_SIGNOFF)
	signoff run signoff/c3d_top.toml --only $(CI_SIGNOFF)
