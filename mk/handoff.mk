# Hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF and SDC by mode

HANDOFF := build/handoff
VIEW_CORNERS := slow typ fast
TOP_VIEWS := $(addprefix build/bce_top/views/,bce_top.lef bce_top_slow.lib bce_top_typ.lib bce_top_fast.lib)

.PHONY: handoff handoff-tile handoff-top handoff-update check-liberty

handoff: handoff-tile handoff-top
	@ls -l $(HANDOFF)/bce_tile $(HANDOFF)/bce_top

# Top abstract and timing views, one corner a session
$(TOP_VIEWS) &: build/bce_top/finish.odb flow/scripts/views.tcl flow/scripts/view_outputs.tcl
	@echo "views: bce_top"
	@mkdir -p build/bce_top/views
	for corner in $(VIEW_CORNERS); do \
	  BLOCK=bce_top VIEW_CORNER=$$corner TILE_VIEW_STAGE=finish $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    flow/scripts/views.tcl >build/bce_top/logs/views_$$corner.log 2>&1 \
	    || { tail -20 build/bce_top/logs/views_$$corner.log; exit 1; }; \
	  BLOCK=bce_top VIEW_CORNER=$$corner $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    flow/scripts/view_outputs.tcl >build/bce_top/logs/view_outputs_$$corner.log 2>&1 \
	    || { tail -20 build/bce_top/logs/view_outputs_$$corner.log; exit 1; }; \
	done

# Constraints of each mode as the final layout reads them
build/%/handoff/sdc.done: build/%/finish.odb flow/scripts/sdc_out.tcl
	@mkdir -p build/$*/handoff
	for mode in func shift; do \
	  BLOCK=$* SDC_MODE=$$mode $(OPENROAD) -exit -no_init -threads $(THREADS) flow/scripts/sdc_out.tcl \
	    >build/$*/logs/sdc_$$mode.log 2>&1 || { tail -20 build/$*/logs/sdc_$$mode.log; exit 1; }; \
	done
	touch $@

# One level's hand-off, each file named by the level and its corner or mode. The finishing
# stage extracts at nominal RC into final.spef, the typical corner, and scales the
# capacitance of that extraction for the slow (final_slow.spef) and fast (final_fast.spef)
# corners. The netlist with supply pins is for LVS at the chip. The Liberty views are
# copied with each pin's timing groups sorted by related pin and type, because
# write_timing_model lists a pin's arcs to two clocks in either order from run to run.
# $(1) level, $(2) short name, $(3) LEF and Liberty views
define handoff_rules
handoff-$(2): $(3) build/$(1)/handoff/sdc.done
	@echo "handoff: $(1)"
	@mkdir -p $(HANDOFF)/$(1)
	cp build/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp build/$(1)/final.v $(HANDOFF)/$(1)/$(1).v
	cp build/$(1)/final_pg.v $(HANDOFF)/$(1)/$(1)_pg.v
	cp build/$(1)/final_slow.spef $(HANDOFF)/$(1)/$(1)_slow.spef
	cp build/$(1)/final.spef $(HANDOFF)/$(1)/$(1)_typ.spef
	cp build/$(1)/final_fast.spef $(HANDOFF)/$(1)/$(1)_fast.spef
	cp $(filter %.lef,$(3)) build/$(1)/handoff/$(1)_func.sdc build/$(1)/handoff/$(1)_shift.sdc $(HANDOFF)/$(1)/
	for view in $(filter %.lib,$(3)); do \
	  python3 scripts/liberty_order.py $$$$view $(HANDOFF)/$(1)/$$$$(basename $$$$view) || exit 1; \
	done
endef

$(eval $(call handoff_rules,bce_tile,tile,$(TILE_VIEWS)))
$(eval $(call handoff_rules,bce_top,top,$(TOP_VIEWS)))

# Regenerate the hand-off and copy its LEF and Liberty views into handoff/ for committing
handoff-update: handoff
	for level in bce_tile bce_top; do \
	  mkdir -p handoff/$$level; \
	  cp $(HANDOFF)/$$level/$$level.lef $(HANDOFF)/$$level/$${level}_*.lib handoff/$$level/; \
	done
	@git status --short handoff

# Each level's Liberty views against its own timing at the ports, one corner a session
check-liberty: $(TILE_VIEWS) $(TOP_VIEWS)
	@mkdir -p build/checks/liberty
	@status=0; \
	for level in bce_tile bce_top; do \
	  for corner in $(VIEW_CORNERS); do \
	    BLOCK=$$level CHECK_CORNER=$$corner $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_liberty.tcl \
	      2>&1 | tee build/checks/liberty/$${level}_$$corner.log || status=1; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-liberty: FAIL"; exit 1; fi; \
	echo "check-liberty: every view agrees with its level"
