# Full sign-off: both levels to GDS, the sign-off command on each, and the project's own checks

SIGNOFF_OUT := build/signoff
PROJECT_CHECKS := utilization-stages check-floorplan-all latency scan-shift scan-shift-top four-state \
  flat-sta check-liberty idle-power ir-sum topmetal2

.PHONY: signoff signoff-tile signoff-top project-checks utilization-stages check-floorplan-all latency

# Run every step even after a failure, and fail at the end if any step failed. The two
# levels' runs go one after the other, beside the project checks.
SIGNOFF_JOBS ?= 8

signoff: handoff
	@$(MAKE) --no-print-directory -k -j2 signoff-levels project-checks || { echo "signoff: FAIL"; exit 1; }
	@echo "signoff: both levels and every project check passed"

signoff-levels:
	@status=0; \
	$(MAKE) --no-print-directory signoff-tile || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	exit $$status

# The sign-off command, tile first, since the top's check of its levels reads the tile's run
signoff-tile: build/bce_tile/finish.odb
	$(SIGNOFF) run signoff/bce_tile.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bce_tile

signoff-top: build/bce_top/finish.odb
	$(SIGNOFF) run signoff/bce_top.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bce_top

project-checks:
	@status=0; \
	for check in $(PROJECT_CHECKS); do \
	  echo "project check: $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "project check: $$check FAIL"; status=1; }; \
	done; \
	exit $$status

# Release: full sign-off, the hand-off, then the release bars on each level
.PHONY: release release-tile release-top signoff-levels
release:
	@status=0; \
	$(MAKE) --no-print-directory signoff || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory -k -j2 release-tile release-top || status=1; \
	if [ $$status -ne 0 ]; then echo "release: FAIL"; exit 1; fi; \
	echo "release: SIGNOFF PASS at both levels, in make signoff and under --release, and every project check passed"

release-tile: build/bce_tile/finish.odb
	$(SIGNOFF) run signoff/bce_tile.toml -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_OUT)/bce_tile_release

release-top: build/bce_top/finish.odb
	$(SIGNOFF) run signoff/bce_top.toml -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_OUT)/bce_top_release

# Utilization of both levels at floorplan, placement and the final layout
utilization-stages:
	STAGES="floorplan place finish" $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/utilization.tcl

check-floorplan-all:
	$(MAKE) --no-print-directory check-floorplan LEVELS="bce_tile bce_top"

# Window register to merged hit, for every tile
latency:
	bash tests/unit/latency/run.sh
