# LAYOUT PICTURES
# Pictures for the run records, drawn from the build folder by KLayout's Qt
# painter, headless, as 256-colour PNGs. route-image and layout-image come
# from the layout's make include and are framed the same way.

PICTURES_DIR    ?= $(LAYOUT_DIR)/pictures
PICTURE_WIDTH   ?= 1800
PICTURE_LEFS     = $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
PICTURE_SCRIPTS  = scripts/picture.py
PAINT            = QT_QPA_PLATFORM=offscreen klayout -z -nc -rx

# The final layout is drawn once it exists, else the placed one.
PLACEMENT_STAGE ?= $(if $(wildcard $(LAYOUT_DIR)/$(FINAL_STAGE).def),$(FINAL_STAGE),3_3_detail_place)

.PHONY: pictures placement-image congestion-image spare-image vt-image
pictures: placement-image congestion-image route-image spare-image vt-image

# The layout pictures' own rule follows its Tcl script only.
$(LAYOUT_DIR)/3_3_detail_place.png $(LAYOUT_DIR)/$(FINAL_STAGE).png: scripts/frame_image.py $(PICTURE_SCRIPTS)

# PLACEMENT
$(PICTURES_DIR)/placement_%.png: $(call content,$(LAYOUT_DIR)/%.def) scripts/placement_image.py $(PICTURE_SCRIPTS)
	@mkdir -p $(@D)
	$(PAINT) -rd def_file=$(LAYOUT_DIR)/$*.def -rd "lef_files=$(PICTURE_LEFS)" -rd out_file=$@ \
	  -rd width=$(PICTURE_WIDTH) -r scripts/placement_image.py

placement-image: $(PICTURES_DIR)/placement_$(PLACEMENT_STAGE).png

# GLOBAL-ROUTE CONGESTION
# The router keeps its usage and capacity per gcell in the database. They
# are dumped from there, so the map is that of the stage's last route.
GROUTE_DB = $(LAYOUT_DIR)/5_1_groute.odb

$(PICTURES_DIR)/congestion_grid.txt: $(call content,$(GROUTE_DB)) scripts/congestion_grid.tcl
	@mkdir -p $(@D)
	GROUTE_DB=$(GROUTE_DB) GRID_FILE=$@.tmp $(PNR) -exit scripts/congestion_grid.tcl > $(PICTURES_DIR)/congestion_grid.log 2>&1 \
	  || { tail -20 $(PICTURES_DIR)/congestion_grid.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

$(PICTURES_DIR)/congestion_5_1_groute.png: $(PICTURES_DIR)/congestion_grid.txt scripts/congestion_image.py $(PICTURE_SCRIPTS)
	$(PAINT) -rd grid_file=$< -rd db_file=$(GROUTE_DB) -rd out_file=$@ -rd width=$(PICTURE_WIDTH) \
	  -r scripts/congestion_image.py

congestion-image: $(PICTURES_DIR)/congestion_5_1_groute.png

# SPARE CELLS
# Spare groups boxed over the final layout's cells, macros and keep-out
$(LAYOUT_DIR)/spares.png: $(call content,$(LAYOUT_DIR)/$(PLACEMENT_STAGE).def) scripts/spare_image.py $(PICTURE_SCRIPTS)
	$(PAINT) -rd def_file=$(LAYOUT_DIR)/$(PLACEMENT_STAGE).def -rd "lef_files=$(PICTURE_LEFS)" -rd out_file=$@ \
	  -rd width=$(PICTURE_WIDTH) -r scripts/spare_image.py

spare-image: $(LAYOUT_DIR)/spares.png

# THRESHOLD-VOLTAGE MAP
# Cells coloured RVT, LVT or SLVT by their master's suffix
$(PICTURES_DIR)/vt_$(PLACEMENT_STAGE).png: $(call content,$(LAYOUT_DIR)/$(PLACEMENT_STAGE).def) scripts/vt_image.py $(PICTURE_SCRIPTS)
	@mkdir -p $(@D)
	$(PAINT) -rd def_file=$(LAYOUT_DIR)/$(PLACEMENT_STAGE).def -rd "lef_files=$(PICTURE_LEFS)" -rd out_file=$@ \
	  -rd width=$(PICTURE_WIDTH) -r scripts/vt_image.py

vt-image: $(PICTURES_DIR)/vt_$(PLACEMENT_STAGE).png
