# FLOORPLAN TO GDS
# PNR (the layout tool, which takes OpenROAD's command line) and DRAW (the
# open viewer, run headless) come from the tools' make include.

LAYOUT_DIR      ?= build/kazoo_dbl
LAYOUT_NETLIST  ?= $(SYNTH_NETLIST)
LAYOUT_SDC      ?= constraints/kazoo_dbl_func.sdc
LAYOUT_SETTINGS := flow/settings.tcl
LAYOUT_LOGS     := $(LAYOUT_DIR)/logs
LAYOUT_REPORTS  := $(LAYOUT_DIR)/reports
PYTHON_EXE      ?= python3

# The router's extraction reads more capacitance than sign-off's, so the
# routed stages and the views extract with the open timer, as sign-off does.
EXTRACT ?= openroad -no_init -no_splash -exit

LAYOUT_ENV = DESIGN_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) EXTRACT="$(EXTRACT)"

# CLOCK GATE VIEWS
# The kit's clock gates carry a when condition on the falling arc from CLK
# to GCLK, and the timer then passes no clock through a gate whose ENA or SE
# is held (scan_en in shift), which leaves the registers behind it untimed.
# Sign-off times that arc without the condition, so the flow reads run-time
# copies of the SEQ views with it taken out. A copy in which no line changed
# means that the kit's views differ from those this was written for.
LAYOUT_LIBERTY = $(LAYOUT_DIR)/liberty
SEQ_VIEWS = $(foreach flavor,LVT SLVT RVT,$(foreach corner,SS FF,$(LAYOUT_LIBERTY)/asap7sc7p5t_SEQ_$(flavor)_$(corner)_nldm_220123.lib))

$(LAYOUT_LIBERTY)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@awk '{ if (fall && $$0 ~ /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$$/) sub(/when.*/, ""); \
	  fall = ($$0 ~ /timing_type : combinational_fall;/); print }' $< > $@.tmp
	@changed=$$(diff $< $@.tmp | grep -c '^>'); \
	  if [ "$$changed" -eq 0 ]; then echo "clock gate views: $< has no clock gate arc to change"; rm -f $@.tmp; exit 1; fi; \
	  echo "clock gate views: $(notdir $@), $$changed arcs without a condition"
	@mv $@.tmp $@

# Inputs are tracked by content: a stage runs again only when a script, the
# settings, the SDC or the database that it reads has changed.
stage_inputs = $(call content,flow/$(1).tcl $(LAYOUT_SETTINGS) $(2)) $(SEQ_VIEWS)

# Stamps reached through the pattern rules below would count as intermediate
# files and be deleted after each run.
.PRECIOUS: $(STAMPS)/%.sha

# Each stage reads the previous database and writes its own. A failed stage
# leaves its log and no database. The log ends with the stage's wall time.
# $(3) adds to the environment.
define run_layout_stage
	@mkdir -p $(LAYOUT_LOGS)
	@start=$$(date +%s); \
	$(LAYOUT_ENV) $(3) $(PNR) -exit flow/$(1).tcl > $(LAYOUT_LOGS)/$(2).log 2>&1 \
	  || { tail -40 $(LAYOUT_LOGS)/$(2).log; rm -f $(LAYOUT_DIR)/$(2).odb; exit 1; }; \
	echo "stage $(2): wall $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT_LOGS)/$(2).log
endef

# The pin plan gives every signal pin its edge, layer, place and size.
PIN_PLAN = flow/pins.csv

$(LAYOUT_DIR)/2_1_floorplan.odb: $(call stage_inputs,floorplan,$(LAYOUT_NETLIST) $(PIN_PLAN)) $(BUILD)/tool_versions.txt
	$(call run_layout_stage,floorplan,2_1_floorplan,PIN_PLAN=$(PIN_PLAN))

$(LAYOUT_DIR)/2_2_scan_swap.odb: $(call stage_inputs,scan_swap,$(LAYOUT_DIR)/2_1_floorplan.odb)
	$(call run_layout_stage,scan_swap,2_2_scan_swap)

$(LAYOUT_DIR)/2_3_pdn.odb: $(call stage_inputs,pdn,$(LAYOUT_DIR)/2_2_scan_swap.odb)
	$(call run_layout_stage,pdn,2_3_pdn)

# Spare cells are placed and fixed before the logic, which places round them.
$(LAYOUT_DIR)/2_4_spares.odb: $(call stage_inputs,spares,$(LAYOUT_DIR)/2_3_pdn.odb)
	$(call run_layout_stage,spares,2_4_spares)

$(LAYOUT_DIR)/3_1_place.odb: $(call stage_inputs,place,$(LAYOUT_DIR)/2_4_spares.odb $(LAYOUT_SDC))
	$(call run_layout_stage,place,3_1_place)

$(LAYOUT_DIR)/3_2_scan_stitch.odb: $(call stage_inputs,scan_stitch,$(LAYOUT_DIR)/3_1_place.odb)
	$(call run_layout_stage,scan_stitch,3_2_scan_stitch)

$(LAYOUT_DIR)/3_3_detail_place.odb: $(call stage_inputs,detail_place,$(LAYOUT_DIR)/3_2_scan_stitch.odb $(LAYOUT_SDC))
	$(call run_layout_stage,detail_place,3_3_detail_place)

$(LAYOUT_DIR)/3_3_detail_place.def $(LAYOUT_DIR)/3_3_detail_place.v: $(LAYOUT_DIR)/3_3_detail_place.odb

# CLOCK TREE, ROUTING AND FINISH
$(LAYOUT_DIR)/4_1_cts.odb: $(call stage_inputs,4_1_cts,$(LAYOUT_DIR)/3_3_detail_place.odb $(LAYOUT_SDC))
	$(call run_layout_stage,4_1_cts,4_1_cts)

$(LAYOUT_DIR)/5_1_groute.odb: $(call stage_inputs,5_1_groute,$(LAYOUT_DIR)/4_1_cts.odb $(LAYOUT_SDC))
	$(call run_layout_stage,5_1_groute,5_1_groute)

$(LAYOUT_DIR)/5_2_droute.odb: $(call stage_inputs,5_2_droute,$(LAYOUT_DIR)/5_1_groute.odb $(LAYOUT_SDC))
	$(call run_layout_stage,5_2_droute,5_2_droute)

$(LAYOUT_DIR)/6_final.odb: $(call stage_inputs,6_final,$(LAYOUT_DIR)/5_2_droute.odb $(LAYOUT_SDC))
	$(call run_layout_stage,6_final,6_final)

$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v: $(LAYOUT_DIR)/6_final.odb

# ECO
# Repairs on the extracted design what the estimates left.
$(LAYOUT_DIR)/7_eco.odb: $(call stage_inputs,7_eco,$(LAYOUT_DIR)/6_final.odb $(LAYOUT_SDC) flow/extract.tcl flow/views_extract.tcl)
	$(call run_layout_stage,7_eco,7_eco)

$(LAYOUT_DIR)/7_eco.def $(LAYOUT_DIR)/7_eco.v: $(LAYOUT_DIR)/7_eco.odb

# VT RECOVERY
# Swaps cells to their twin of the next lower leakage where every mode at
# both corners keeps its slack. Wires stay, so the stage needs no routing.
FINAL_STAGE = 7_vt_recovery

$(LAYOUT_DIR)/7_vt_recovery.odb: $(call stage_inputs,7_vt_recovery,$(LAYOUT_DIR)/7_eco.odb $(SDC_FILES) flow/extract.tcl flow/views_extract.tcl)
	$(call run_layout_stage,7_vt_recovery,7_vt_recovery)

$(LAYOUT_DIR)/7_vt_recovery.def $(LAYOUT_DIR)/7_vt_recovery.v: $(LAYOUT_DIR)/7_vt_recovery.odb

# The fakeram macros have no layout in the kit and stay empty cells.
CELL_GDS = $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_TECH = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# $(1): stage, $(2): log name
define merge_gds
	$(PYTHON_EXE) scripts/merge_gds.py --settings $(LAYOUT_SETTINGS) --tech $(LAYER_TECH) \
	  $(addprefix --gds ,$(CELL_GDS)) --def $(LAYOUT_DIR)/$(1).def --output $@ \
	  > $(LAYOUT_LOGS)/$(2).log 2>&1 || { tail -20 $(LAYOUT_LOGS)/$(2).log; rm -f $@; exit 1; }
	@tail -3 $(LAYOUT_LOGS)/$(2).log
endef

$(LAYOUT_DIR)/6_final.gds: $(call content,$(LAYOUT_DIR)/6_final.def scripts/merge_gds.py $(LAYOUT_SETTINGS))
	$(call merge_gds,6_final,6_gds)

$(LAYOUT_DIR)/7_eco.gds: $(call content,$(LAYOUT_DIR)/7_eco.def scripts/merge_gds.py $(LAYOUT_SETTINGS))
	$(call merge_gds,7_eco,7_gds)

$(LAYOUT_DIR)/7_vt_recovery.gds: $(call content,$(LAYOUT_DIR)/7_vt_recovery.def scripts/merge_gds.py $(LAYOUT_SETTINGS))
	$(call merge_gds,7_vt_recovery,7_vt_gds)

# REPORTS
# Each stage is timed in the functional mode, in a fresh session for each
# corner: setup at SS, hold at FF.
LAYOUT_STAGES = 4_1_cts 5_1_groute 5_2_droute 6_final 7_eco 7_vt_recovery

$(LAYOUT_REPORTS)/%.txt: $(call content,flow/report.tcl flow/extract.tcl flow/views_extract.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC) $(LAYOUT_DIR)/%.odb) $(SEQ_VIEWS)
	@mkdir -p $(LAYOUT_REPORTS)
	@for corner in slow fast; do \
	  $(LAYOUT_ENV) REPORT_STAGE=$* REPORT_CORNER=$$corner $(PNR) -exit flow/report.tcl \
	    > $(LAYOUT_REPORTS)/$*_$$corner.log 2>&1 || { tail -30 $(LAYOUT_REPORTS)/$*_$$corner.log; exit 1; }; \
	done
	@grep -h '^report ' $(LAYOUT_REPORTS)/$*_slow.log $(LAYOUT_REPORTS)/$*_fast.log > $@.tmp
	@mv $@.tmp $@
	@cat $@

# CHECKS AND PICTURES
$(LAYOUT_DIR)/floorplan_check.txt: $(call content,$(LAYOUT_DIR)/3_3_detail_place.def scripts/check_floorplan.py $(LAYOUT_SETTINGS))
	python3 scripts/check_floorplan.py $(LAYOUT_DIR)/3_3_detail_place.def --json $(LAYOUT_DIR)/floorplan_check.json > $@.tmp \
	  || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

LAYOUT_IMAGE_WIDTH ?= 1800

$(LAYOUT_DIR)/%.png: $(call content,scripts/layout_image.tcl $(LAYOUT_DIR)/%.def)
	LAYOUT_DEF=$(LAYOUT_DIR)/$*.def LAYOUT_PNG=$@ LAYOUT_IMAGE_WIDTH=$(LAYOUT_IMAGE_WIDTH) \
	  $(DRAW) scripts/layout_image.tcl > $(LAYOUT_LOGS)/image_$*.log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/image_$*.log; exit 1; }

.PHONY: floorplan spares place cts groute droute final eco vt gds floorplan-check layout-image route-image layout-reports
floorplan: $(LAYOUT_DIR)/2_3_pdn.odb
spares: $(LAYOUT_DIR)/2_4_spares.odb
place: $(LAYOUT_DIR)/3_3_detail_place.odb
cts: $(LAYOUT_DIR)/4_1_cts.odb
groute: $(LAYOUT_DIR)/5_1_groute.odb
droute: $(LAYOUT_DIR)/5_2_droute.odb
final: $(LAYOUT_DIR)/6_final.odb
eco: $(LAYOUT_DIR)/7_eco.odb
vt: $(LAYOUT_DIR)/7_vt_recovery.odb
gds: $(LAYOUT_DIR)/$(FINAL_STAGE).gds
floorplan-check: $(LAYOUT_DIR)/floorplan_check.txt
layout-image: $(LAYOUT_DIR)/3_3_detail_place.png
route-image: $(LAYOUT_DIR)/$(FINAL_STAGE).png
layout-reports: $(addprefix $(LAYOUT_REPORTS)/,$(addsuffix .txt,$(LAYOUT_STAGES)))
