# Release 1.3 floorplan picture: the clk_core trunk, the spare clusters and
# the ECO's rerouted nets over the layout

ECO_PICTURE_SPARES := flow/$(PNR_BLOCK)/spares.csv

# The route step writes eco_rerouted.txt beside route.odb, which final.def
# follows, so the list has no rule of its own here.
.PHONY: picture-eco
picture-eco: $(ECO_DIR)/layout.png
$(ECO_DIR)/layout.png: $(ECO_DIR)/final.gds $(ECO_DIR)/final.def $(ECO_LIST) $(ECO_PICTURE_SPARES) $(TECH_TCL) scripts/gds_png.py
	python3 scripts/gds_png.py --gds $(ECO_DIR)/final.gds --def $(ECO_DIR)/final.def --tech-tcl $(TECH_TCL) \
	  --trunk --spares $(ECO_PICTURE_SPARES) --used-spares $(ECO_LIST) --rerouted $(ECO_DIR)/eco_rerouted.txt --out $@
