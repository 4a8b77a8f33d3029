# Obelisk-BCE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4

# Each level's stages run at a fixed thread count, since the placer and router give other
# results at another count: tile-finish-8 and top-finish-4 ran at these
TILE_THREADS ?= 6
TOP_THREADS ?= 8
LEVEL_THREADS_bce_tile := $(TILE_THREADS)
LEVEL_THREADS_bce_top := $(TOP_THREADS)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
YOSYS ?= yosys
OPENROAD ?= openroad

# Take the tile's views from this stage (place or cts lets the top start early)
TILE_VIEW_STAGE ?= finish

export THREADS PLATFORM_DIR TILE_VIEW_STAGE
export TMPDIR := /tmp
export TERM ?= xterm

STAMP := flow/scripts/stamp.sh
RTL_LIST := flow/rtl_files.txt

# RTL by level: the tile takes its files up to its own, the top all of them
TILE_RTL := $(shell sed -n '/^rtl\//p; /^rtl\/bce_tile\.sv/q' $(RTL_LIST))
TOP_RTL := $(shell sed -n '/^rtl\//p' $(RTL_LIST))

# Scripts that every OpenROAD stage reads
COMMON := flow/scripts/common.tcl flow/scripts/scan.tcl flow/scripts/ties.tcl

.PHONY: all tile top synth-tile synth-top utilization check-floorplan clean-tile clean-top FORCE
all: tile top

FORCE:

# Stage rules of one level
# $(1) level, $(2) short name, $(3) RTL files, $(4) constraint files, $(5) inputs from other levels,
# $(6) layouts from other levels that the finishing stage streams in
define level_rules

build/$(1)/synth.stamp: FORCE
	@$(STAMP) $$@ $(3) flow/scripts/synth.tcl flow/scripts/abc_delay.script flow/scripts/abc_speed.script flow/$(1)/setup.tcl

build/$(1)/synth.v: build/$(1)/synth.stamp
	@echo "synth: $(1)"
	@mkdir -p build/$(1)/logs
	BLOCK=$(1) RTL_FILES="$(3)" $(YOSYS) -c flow/scripts/synth.tcl >build/$(1)/logs/synth.log 2>&1 \
	  || { tail -20 build/$(1)/logs/synth.log; exit 1; }
	@cat build/$(1)/synth_report.txt

synth-$(2): build/$(1)/synth.v

build/$(1)/floorplan.stamp: FORCE | build/$(1)/synth.v $(5)
	@$(STAMP) $$@ build/$(1)/synth.stamp $(COMMON) $(4) flow/scripts/floorplan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(5)

build/$(1)/place.stamp: FORCE | build/$(1)/floorplan.odb
	@$(STAMP) $$@ build/$(1)/floorplan.stamp flow/scripts/place.tcl flow/scripts/port_buffers.tcl flow/scripts/spares.tcl

build/$(1)/cts.stamp: FORCE | build/$(1)/place.odb
	@$(STAMP) $$@ build/$(1)/place.stamp flow/scripts/cts.tcl flow/$(1)/clock.tcl

build/$(1)/route.stamp: FORCE | build/$(1)/cts.odb
	@$(STAMP) $$@ build/$(1)/cts.stamp flow/scripts/route.tcl

build/$(1)/eco.stamp: FORCE | build/$(1)/route.odb
	@$(STAMP) $$@ build/$(1)/route.stamp flow/scripts/eco.tcl flow/scripts/extract.tcl $(wildcard flow/$(1)/eco.tcl)

build/$(1)/finish.stamp: FORCE | build/$(1)/eco.odb $(6)
	@$(STAMP) $$@ build/$(1)/eco.stamp flow/scripts/finish.tcl $(6)

build/$(1)/floorplan.odb: build/$(1)/floorplan.stamp build/$(1)/synth.v
build/$(1)/place.odb: build/$(1)/place.stamp build/$(1)/floorplan.odb
build/$(1)/cts.odb: build/$(1)/cts.stamp build/$(1)/place.odb
build/$(1)/route.odb: build/$(1)/route.stamp build/$(1)/cts.odb
build/$(1)/eco.odb: build/$(1)/eco.stamp build/$(1)/route.odb
build/$(1)/finish.odb: build/$(1)/finish.stamp build/$(1)/eco.odb

build/$(1)/%.odb:
	@echo "$$*: $(1)"
	@mkdir -p build/$(1)/logs build/$(1)/reports
	BLOCK=$(1) THREADS=$(LEVEL_THREADS_$(1)) $(OPENROAD) -exit -no_init -threads $(LEVEL_THREADS_$(1)) flow/scripts/$$*.tcl \
	  >build/$(1)/logs/$$*.log 2>&1 || { tail -20 build/$(1)/logs/$$*.log; exit 1; }

$(2)-floorplan: build/$(1)/floorplan.odb
$(2)-place: build/$(1)/place.odb
$(2)-cts: build/$(1)/cts.odb
$(2)-route: build/$(1)/route.odb
$(2)-finish: build/$(1)/finish.odb
$(2)-eco: build/$(1)/eco.odb
$(2): $(2)-finish

.PHONY: synth-$(2) $(2)-floorplan $(2)-place $(2)-cts $(2)-route $(2)-finish $(2)-eco $(2)

clean-$(2):
	rm -rf build/$(1)

endef

TILE_SDC := $(wildcard constraints/*/bce_tile.sdc constraints/bce_tile/*.sdc constraints/common/*.sdc)
TOP_SDC := $(wildcard constraints/*/bce_top.sdc constraints/bce_top/*.sdc constraints/common/*.sdc)
TILE_VIEWS := $(addprefix build/bce_tile/views/,bce_tile.lef bce_tile_slow.lib bce_tile_typ.lib bce_tile_fast.lib)

$(eval $(call level_rules,bce_tile,tile,$(TILE_RTL),$(TILE_SDC),))
$(eval $(call level_rules,bce_top,top,$(TOP_RTL),$(TOP_SDC),$(TILE_VIEWS),build/bce_tile/final.gds))

# The tile's finishing stage streams its GDS
build/bce_tile/final.gds: build/bce_tile/finish.odb

# Tile abstract and timing views for the top
build/bce_tile/views.stamp: FORCE | build/bce_tile/$(TILE_VIEW_STAGE).odb
	@$(STAMP) $@ build/bce_tile/$(TILE_VIEW_STAGE).stamp flow/scripts/views.tcl flow/scripts/view_outputs.tcl TILE_VIEW_STAGE=$(TILE_VIEW_STAGE)

$(TILE_VIEWS) &: build/bce_tile/views.stamp build/bce_tile/$(TILE_VIEW_STAGE).odb
	@echo "views: bce_tile from $(TILE_VIEW_STAGE)"
	@mkdir -p build/bce_tile/views
	for corner in slow typ fast; do \
	  BLOCK=bce_tile VIEW_CORNER=$$corner $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    flow/scripts/views.tcl >build/bce_tile/logs/views_$$corner.log 2>&1 \
	    || { tail -20 build/bce_tile/logs/views_$$corner.log; exit 1; }; \
	  if [ "$(TILE_VIEW_STAGE)" = finish ]; then \
	    BLOCK=bce_tile VIEW_CORNER=$$corner $(OPENROAD) -exit -no_init -threads $(THREADS) \
	      flow/scripts/view_outputs.tcl >build/bce_tile/logs/view_outputs_$$corner.log 2>&1 \
	      || { tail -20 build/bce_tile/logs/view_outputs_$$corner.log; exit 1; }; \
	  fi; \
	done

tile-views: $(TILE_VIEWS)
.PHONY: tile-views

# Utilization and floorplan checks on the placed levels
LEVELS ?= bce_tile bce_top

utilization:
	$(OPENROAD) -exit -no_init -threads $(THREADS) scripts/utilization.tcl

check-floorplan:
	LEVELS="$(LEVELS)" $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# Checks on every landing
include mk/ci.mk
include mk/pictures.mk
include mk/scan.mk
include mk/checks.mk
include mk/power.mk
include mk/handoff.mk
include mk/signoff.mk
include mk/docs.mk
include mk/spares.mk
