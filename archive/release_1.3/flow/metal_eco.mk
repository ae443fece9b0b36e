# METAL-ONLY ECO
# Release 1.3 changes the metal and via layers of the release 1.2 base and
# nothing else. The stage refuses a base whose routed DEF is not the
# committed one.
ECO_STAGE     = 8_metal_eco
ECO_DEF       = $(LAYOUT_DIR)/$(ECO_STAGE).def
ECO_GDS       = $(LAYOUT_DIR)/$(ECO_STAGE).gds
BASE_STAGE    = 7_eco
BASE_DEF      = $(LAYOUT_DIR)/$(BASE_STAGE).def
BASE_GDS      = $(LAYOUT_DIR)/$(BASE_STAGE).gds
BASE_SHA256   = flow/base_layout.sha256
USED_SPARES   = flow/used_spares.csv
MASK_CHANGES  = $(LAYOUT_DIR)/mask_changes.txt
ECO_IMAGE     = $(LAYOUT_DIR)/pictures/$(ECO_STAGE)_change.png

.PHONY: base-check metal-eco mask-changes eco-image

# BASE CHECK
base-check: $(BASE_DEF) $(BASE_SHA256)
	@expected=$$(cut -d ' ' -f 1 $(BASE_SHA256)); actual=$$(sha256sum $(BASE_DEF) | cut -d ' ' -f 1); \
	if [ "$$actual" != "$$expected" ]; then \
	  echo "FAIL base layout: $(BASE_DEF) has SHA-256 $$actual, not the base's $$expected ($(BASE_SHA256))"; exit 1; \
	fi; \
	echo "PASS base layout: $(BASE_DEF) has the base's SHA-256 $$actual"

# STAGE
$(LAYOUT_DIR)/$(ECO_STAGE).odb: $(call stage_inputs,$(ECO_STAGE),$(LAYOUT_DIR)/$(BASE_STAGE).odb $(LAYOUT_SDC)) \
                                 | base-check
	$(call run_layout_stage,$(ECO_STAGE),$(ECO_STAGE))

$(ECO_DEF) $(LAYOUT_DIR)/$(ECO_STAGE).v: $(LAYOUT_DIR)/$(ECO_STAGE).odb

$(ECO_GDS): $(call content,$(ECO_DEF) scripts/merge_gds.py $(LAYOUT_SETTINGS))
	$(call merge_gds,$(ECO_STAGE),8_gds)

metal-eco: $(ECO_GDS)

# MASK CHANGES
# Layer-by-layer XOR of the base's GDS and the change's. Only metal and via
# layers from the first routed metal's cut up may differ.
mask-changes: $(BASE_GDS) $(ECO_GDS) scripts/mask_changes.py $(LAYOUT_SETTINGS)
	$(call report,$(PYTHON_EXE) scripts/mask_changes.py --base $(BASE_GDS) --change $(ECO_GDS) \
	  --tech $(LAYER_TECH) --settings $(LAYOUT_SETTINGS),$(MASK_CHANGES))

# PICTURE
# The nets that differ from the base, over the die and in a window round them
$(ECO_IMAGE): $(call content,$(ECO_DEF) $(BASE_DEF) $(USED_SPARES)) scripts/eco_image.py $(PICTURE_SCRIPTS)
	@mkdir -p $(@D)
	$(PAINT) -rd def_file=$(ECO_DEF) -rd base_def=$(BASE_DEF) -rd "lef_files=$(PICTURE_LEFS)" \
	  -rd used_file=$(USED_SPARES) -rd out_file=$@ -rd width=$(PICTURE_WIDTH) -r scripts/eco_image.py

eco-image: $(ECO_IMAGE)
