# ============================================================================
# Makefile : Whitby-GEMM synthesis, layout and hand-off views
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := tile-place

# Each sign-off run empties its own folder, so every one has an --out of
# its own. The tallies read the power tables there.
SIGNOFF_OUT := build/signoff

include flow/common/common.mk
include flow/tile/tile.mk
include flow/common/power.mk
-include flow/top/top.mk
include checks/checks.mk
include checks/flat.mk
include checks/tally.mk
include checks/model.mk

# ---------------------------------------------------------------- hand-off views
.PHONY: views
views: tile-abstract top-abstract

# ---------------------------------------------------------------- sign-off runs
# make signoff SIGNOFF_FLAGS=--release applies the release bars at both levels
SIGNOFF_FLAGS ?=

# Coverage runs in CI from RTL freeze on.
.PHONY: ci-function-top ci-function-tile signoff-tile signoff-top signoff
ci-function-top:
	signoff run signoff/whitby_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_top

ci-function-tile:
	signoff run signoff/whitby_tile.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_tile

signoff-tile: tile-gds tile-abstract
	signoff run signoff/whitby_tile.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/whitby_tile

signoff-top: signoff-tile top-gds top-abstract
	signoff run signoff/whitby_top.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/whitby_top

signoff: views signoff-top checks check-flat-timing check-model-timing tally

# ---------------------------------------------------------------- CI
# Other levels add their checks to CI_TARGETS in their own makefiles.
.PHONY: ci
ci: ci-function-top ci-function-tile ci-tile tile-early $(CI_TARGETS)
