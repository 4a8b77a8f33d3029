# Checks run on every landing

CI_OUT := build/ci
SIGNOFF ?= signoff

.PHONY: ci ci-model ci-unit ci-formal ci-function-tile ci-function-top ci-tile-place ci-early-tile ci-early-top ci-floorplan

ci: ci-model ci-unit ci-formal ci-function-top ci-function-tile ci-tile-place ci-early-tile ci-early-top ci-floorplan
	@echo "ci: all checks passed"

# Reference model self-test and case replay
ci-model:
	python3 tests/model/test_model.py
	python3 model/bce_model.py

# Unit tests of each RTL unit
ci-unit:
	for test in tests/unit/*/run.sh; do echo "ci: $$test"; bash $$test || exit 1; done

# Formal proofs on surviving mutants
ci-formal:
	for test in tests/formal/*/run.sh; do echo "ci: $$test"; bash $$test || exit 1; done

# Lock, design description, bench, coverage (from RTL freeze on) and mutants at both levels
ci-function-top:
	$(SIGNOFF) run signoff/bce_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top_function
	@tail -1 $(CI_OUT)/top_function/report.json >/dev/null

ci-function-tile:
	$(SIGNOFF) run signoff/bce_tile.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tile_function

# Tile through global placement, which stops on an unconstrained endpoint, an unmatched
# constraint, an illegal macro or an unconnected supply
ci-tile-place: tile-place

# Constraints and taps before routing, on every level
ci-early-tile: ci-tile-place
	$(SIGNOFF) run signoff/bce_tile.toml --early build/bce_tile/place.odb --out $(CI_OUT)/tile_early

ci-early-top: synth-top
	$(SIGNOFF) run signoff/bce_top.toml --early build/bce_top/synth.v --out $(CI_OUT)/top_early

# Placed tile and flow settings against the floorplan and scan targets
ci-floorplan: ci-tile-place
	$(MAKE) check-floorplan LEVELS=bce_tile
	bash tests/floorplan/run.sh
