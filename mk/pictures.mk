# Layout pictures for runs/ and the README

PICTURE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef build/bce_tile/views/bce_tile.lef

.PHONY: pictures

# Write each placed level as DEF, then draw it with KLayout
pictures:
	@mkdir -p build/pictures
	for level in bce_tile bce_top; do \
	  echo "read_db build/$$level/place.odb; write_def build/pictures/$$level.def" >build/pictures/$$level.tcl; \
	  $(OPENROAD) -exit -no_init build/pictures/$$level.tcl >build/pictures/$$level.log 2>&1 || exit 1; \
	  klayout -zz -r scripts/layout_picture.py -rd def=build/pictures/$$level.def \
	    -rd lefs="$(PICTURE_LEFS)" -rd out=runs/$${level}_place.png -rd width=800 || exit 1; \
	done

.PHONY: pictures-final

# Draw each level's final GDS
pictures-final:
	for level in bce_tile bce_top; do \
	  klayout -zz -r scripts/layout_picture.py -rd gds=build/$$level/final.gds \
	    -rd out=runs/$${level}_final.png -rd width=900 || exit 1; \
	done
