# Picture of revision B's ECO

REVB_PICTURE := $(REVB)/eco.png
REVB_PICTURE_WINDOW := 115,0,195,90

.PHONY: revb-picture

# Draw the touched nets at the south end of the spine, new wiring against wiring held from the base, with the PLL
# and its halo. The picture depends on the databases alone, so it never starts a layout stage.
revb-picture: $(REVB_PICTURE)

$(REVB_PICTURE): $(REVB)/final.odb $(TOP)/final.odb $(REVB)/route/touched_nets.txt scripts/layout_picture.py
	openroad -threads 1 -python -exit scripts/layout_picture.py $(REVB)/final.odb $@ 700 $(REVB)/route/touched_nets.txt \
	    $(REVB_PICTURE_WINDOW) $(TOP)/final.odb 2>&1 | $(QUIET)
