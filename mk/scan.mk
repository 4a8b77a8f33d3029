# Scan shift simulation

.PHONY: scan-shift scan-shift-top

# Flush every chain of the routed tile
scan-shift: build/bce_tile/finish.odb
	scripts/scan_shift.sh bce_tile build/bce_tile/final.v

# Flush the top's own chains on its placed netlist, with the tile as a black box
scan-shift-top: build/bce_top/place.odb $(TILE_VIEWS)
	@mkdir -p build/scan_shift
	echo "read_db build/bce_top/place.odb; write_verilog build/scan_shift/bce_top_place.v" >build/scan_shift/bce_top_place.tcl
	$(OPENROAD) -exit -no_init build/scan_shift/bce_top_place.tcl >build/scan_shift/bce_top_place.log 2>&1 \
	  || { tail -20 build/scan_shift/bce_top_place.log; exit 1; }
	scripts/scan_shift.sh bce_top build/scan_shift/bce_top_place.v
