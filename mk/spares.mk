# Spare cells of a routed level, by region, with their places and types

.PHONY: spares
spares:
	LEVEL=$(or $(LEVEL),bce_tile) $(OPENROAD) -exit -no_init -threads 1 scripts/spare_cells.tcl 2>&1 | sed -n '/^spares:/,$$p'
