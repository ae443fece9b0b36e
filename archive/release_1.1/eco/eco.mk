# ECO 1: RESET FENCE
# Release 1.1 changes the 1.0 database by script. The RTL and test changes
# are patches, applied to a copy under the build folder, so rtl/, tb/ and
# model/ stay at 1.0 and the 1.0 build is unchanged.
ECO_NAME      := kazoo_dbl_eco1
ECO_BUILD     := build/$(ECO_NAME)
ECO_SRC       := $(ECO_BUILD)/src
ECO_CONFIG    := signoff/$(ECO_NAME).toml
ECO_STAGE     := 8_eco1
ECO_BASE      := build/$(TOP)
ECO_START     := $(ECO_BASE)/7_eco.odb
ECO_LOGS      := $(ECO_BUILD)/logs
ECO_PATCHES   := eco/rtl_1_crossing_assertion.patch eco/rtl_2_reset_fence.patch \
                 $(wildcard eco/tb.patch eco/model.patch) eco/tb_case_folder.patch
ECO_SOURCES   := design.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py)
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BENCH     := $(ECO_SRC)/tb/kazoo_dbl_tb.sv

.PHONY: eco1 eco1-copy eco1-synth eco1-equiv eco1-project-checks eco1-ci-function views views-base

# PATCHED COPY
$(ECO_SRC)/design.json: $(call content,$(ECO_PATCHES) $(ECO_SOURCES) eco/make_copy.py) | build
	@mkdir -p $(ECO_LOGS)
	python3 eco/make_copy.py --out $(ECO_SRC) $(ECO_PATCHES) > $(ECO_LOGS)/copy.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/copy.log; exit 1; }
	@tail -1 $(ECO_LOGS)/copy.log

$(ECO_RTL_FILES) $(ECO_BENCH): $(ECO_SRC)/design.json ;

eco1-copy: $(ECO_SRC)/design.json

# SYNTHESIS OF THE PATCHED RTL
# Only for equivalence: the layout is the 1.0 database with the patch's
# cells added by hand.
$(ECO_BUILD)/1_synth.v: $(call content,$(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk) \
                        $(BUILD)/tool_versions.txt
	$(call synth_recipe,$(ECO_BUILD),$(ECO_SRC)/design.json)

eco1-synth: $(ECO_BUILD)/1_synth.v

# LAYOUT
ECO_ENV = DESIGN_DIR=$(ECO_BUILD) START_DB=$(ECO_START) ECO_STAGE=$(ECO_STAGE) SDC_FILE=$(LAYOUT_SDC)

$(ECO_BUILD)/$(ECO_STAGE).odb: $(call content,flow/eco1.tcl $(LAYOUT_SETTINGS) $(ECO_START) $(LAYOUT_SDC)) \
                               $(BUILD)/tool_versions.txt
	@mkdir -p $(ECO_LOGS)
	@start=$$(date +%s); \
	$(ECO_ENV) $(PNR) -exit flow/eco1.tcl > $(ECO_LOGS)/$(ECO_STAGE).log 2>&1 \
	  || { tail -40 $(ECO_LOGS)/$(ECO_STAGE).log; rm -f $@; exit 1; }; \
	echo "stage $(ECO_STAGE): wall $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/$(ECO_STAGE).log

$(ECO_BUILD)/$(ECO_STAGE).def $(ECO_BUILD)/$(ECO_STAGE).v: $(ECO_BUILD)/$(ECO_STAGE).odb

$(ECO_BUILD)/$(ECO_STAGE).gds: $(call content,$(ECO_BUILD)/$(ECO_STAGE).def scripts/merge_gds.py $(LAYOUT_SETTINGS))
	$(PYTHON_EXE) scripts/merge_gds.py --settings $(LAYOUT_SETTINGS) --tech $(LAYER_TECH) \
	  $(addprefix --gds ,$(CELL_GDS)) --def $(ECO_BUILD)/$(ECO_STAGE).def --output $@ \
	  > $(ECO_LOGS)/$(ECO_STAGE)_gds.log 2>&1 || { tail -20 $(ECO_LOGS)/$(ECO_STAGE)_gds.log; rm -f $@; exit 1; }
	@tail -3 $(ECO_LOGS)/$(ECO_STAGE)_gds.log

$(ECO_BUILD)/$(ECO_STAGE).png: $(call content,scripts/layout_image.tcl $(ECO_BUILD)/$(ECO_STAGE).def)
	LAYOUT_DEF=$(ECO_BUILD)/$(ECO_STAGE).def LAYOUT_PNG=$@ LAYOUT_IMAGE_WIDTH=$(LAYOUT_IMAGE_WIDTH) \
	  $(DRAW) scripts/layout_image.tcl > $(ECO_LOGS)/image_$(ECO_STAGE).log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/image_$(ECO_STAGE).log; exit 1; }

eco1: $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/$(ECO_STAGE).gds

# EQUIVALENCE
# The ECO's netlist against the patched RTL
eco1-equiv: $(ECO_BUILD)/$(ECO_STAGE).v $(ECO_BUILD)/1_synth.v
	$(call equiv_recipe,$(ECO_BUILD)/$(ECO_STAGE).v,$(ECO_BUILD)/equiv,$(ECO_BUILD)/syn/stages,$(ECO_RTL_FILES))

# PROJECT CHECKS
# The same checks on the ECO's routed netlist, with the patched testbench.
# No register was added, so the scan chains are those of 1.0.
ECO_CHECK_VARS = CHECK_STAGE=$(ECO_STAGE) CHECK_DEF=$(ECO_BUILD)/$(ECO_STAGE).def \
                 CHECK_NETLIST=$(ECO_BUILD)/$(ECO_STAGE).v CHECK_SPEF= POWER_PARASITICS=extract \
                 SCAN_CHAINS=$(ECO_BASE)/scan_chains.txt SCRIPTS_OUT=build/scripts_eco1 \
                 RTL_FILES="$(ECO_RTL_FILES)" BENCH_FILES="$(ECO_BENCH)" \
                 SRAM_MODELS="$(addprefix $(ECO_SRC)/,$(SRAM_MODELS))"

eco1-project-checks: $(ECO_BUILD)/$(ECO_STAGE).def $(ECO_BUILD)/$(ECO_STAGE).v $(ECO_RTL_FILES) $(ECO_BENCH)
	$(MAKE) --no-print-directory project-checks $(ECO_CHECK_VARS)

# CI
eco1-ci-function: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) -j 4 --only lock,design,bench --out $(CI_OUT)/eco1_function

# HAND-OFF VIEWS
# Release 1.1's views come from the ECO's database, which sign-off reads
# through its own configuration. views-base builds those of 1.0.
ECO_VIEWS_VARS = LAYOUT_DIR=$(ECO_BUILD) FINAL_STAGE=$(ECO_STAGE) CONFIG=$(ECO_CONFIG)

views: eco1
	$(MAKE) --no-print-directory views-build $(ECO_VIEWS_VARS)

views-base: gds
	$(MAKE) --no-print-directory views-build
