# Project checks on the final layouts

STA ?= sta
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: flat-sta ir-sum topmetal2

# Flat timing of the top with its four tiles, each corner and mode in a session of its own
flat-sta:
	STA=$(STA) scripts/flat_sta.sh bce_top

# Static IR drop of the tile and the top, added on each rail
ir-sum:
	OPENROAD=$(OPENROAD) scripts/ir_sum.sh

# Nothing on TopMetal2 in either level's GDS
topmetal2:
	$(KLAYOUT_PYTHON) scripts/topmetal2.py build/bce_tile/final.gds build/bce_top/final.gds

# Clock arrivals of the top after the tree, by placement's estimate, and after routing, by
# the flow's extracted parasitics
.PHONY: clock-table
clock-table:
	scripts/clock_table.sh build/bce_top/cts.odb placement
	scripts/clock_table.sh build/bce_top/finish.odb spef

# Cells of each level's final layout by kind, for the specification's cell count table
cell-groups:
	for level in bce_tile bce_top; do \
	  LEVEL=$$level $(OPENROAD) -exit -no_init -threads 1 scripts/cell_groups.tcl 2>&1 | sed -n '/^cell_groups:/,$$p' \
	    || exit 1; \
	done
.PHONY: cell-groups

# Distance of each port buffer from its pin and the wire resistance between them, both levels
.PHONY: port-wires
port-wires:
	for level in bce_tile bce_top; do \
	  LEVEL=$$level $(OPENROAD) -exit -no_init -threads 1 scripts/port_wires.tcl 2>&1 | grep '^port_wires' || exit 1; \
	done
