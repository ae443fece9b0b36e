# FLOORPLAN TO DETAILED PLACEMENT
# PNR (the layout tool, which takes OpenROAD's command line) and DRAW (the
# open viewer, run headless) come from the tools' make include.

LAYOUT_DIR      ?= build/kazoo_dbl
LAYOUT_NETLIST  ?= $(LAYOUT_DIR)/1_synth.v
LAYOUT_SDC      ?= constraints/kazoo_dbl_func.sdc
LAYOUT_SETTINGS := flow/settings.tcl
LAYOUT_LOGS     := $(LAYOUT_DIR)/logs

LAYOUT_ENV = DESIGN_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC)

# Each stage reads the previous database and writes its own. A failed stage
# leaves its log and no database.
define run_layout_stage
	@mkdir -p $(LAYOUT_LOGS)
	$(LAYOUT_ENV) $(PNR) -exit flow/$(1).tcl > $(LAYOUT_LOGS)/$(2).log 2>&1 \
	  || { tail -40 $(LAYOUT_LOGS)/$(2).log; rm -f $(LAYOUT_DIR)/$(2).odb; exit 1; }
endef

$(LAYOUT_DIR)/2_1_floorplan.odb: $(LAYOUT_NETLIST) flow/floorplan.tcl $(LAYOUT_SETTINGS)
	$(call run_layout_stage,floorplan,2_1_floorplan)

$(LAYOUT_DIR)/2_2_scan_swap.odb: $(LAYOUT_DIR)/2_1_floorplan.odb flow/scan_swap.tcl
	$(call run_layout_stage,scan_swap,2_2_scan_swap)

$(LAYOUT_DIR)/2_3_pdn.odb: $(LAYOUT_DIR)/2_2_scan_swap.odb flow/pdn.tcl
	$(call run_layout_stage,pdn,2_3_pdn)

$(LAYOUT_DIR)/3_1_place.odb: $(LAYOUT_DIR)/2_3_pdn.odb flow/place.tcl $(LAYOUT_SDC)
	$(call run_layout_stage,place,3_1_place)

$(LAYOUT_DIR)/3_2_scan_stitch.odb: $(LAYOUT_DIR)/3_1_place.odb flow/scan_stitch.tcl
	$(call run_layout_stage,scan_stitch,3_2_scan_stitch)

$(LAYOUT_DIR)/3_3_detail_place.odb: $(LAYOUT_DIR)/3_2_scan_stitch.odb flow/detail_place.tcl
	$(call run_layout_stage,detail_place,3_3_detail_place)

$(LAYOUT_DIR)/3_3_detail_place.def $(LAYOUT_DIR)/3_3_detail_place.v: $(LAYOUT_DIR)/3_3_detail_place.odb

# CHECKS AND PICTURE
$(LAYOUT_DIR)/floorplan_check.txt: $(LAYOUT_DIR)/3_3_detail_place.def scripts/check_floorplan.py $(LAYOUT_SETTINGS)
	python3 scripts/check_floorplan.py $< --json $(LAYOUT_DIR)/floorplan_check.json > $@.tmp \
	  || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

$(LAYOUT_DIR)/3_3_detail_place.png: $(LAYOUT_DIR)/3_3_detail_place.def scripts/layout_image.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ $(DRAW) scripts/layout_image.tcl > $(LAYOUT_LOGS)/image.log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/image.log; exit 1; }

.PHONY: floorplan place floorplan-check layout-image
floorplan: $(LAYOUT_DIR)/2_3_pdn.odb
place: $(LAYOUT_DIR)/3_3_detail_place.odb
floorplan-check: $(LAYOUT_DIR)/floorplan_check.txt
layout-image: $(LAYOUT_DIR)/3_3_detail_place.png
