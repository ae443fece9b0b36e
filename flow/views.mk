# HAND-OFF VIEWS
# What chip integration takes for each copy of the block, built from the
# final routed database into $(VIEWS_DIR), and each view read back once.

.PHONY: views views-build

VIEWS_DIR     = $(LAYOUT_DIR)/views
VIEWS_CHECKS  = $(VIEWS_DIR)/checks
VIEWS_LOGS    = $(VIEWS_DIR)/logs
VIEWS_ODB     = $(LAYOUT_DIR)/$(FINAL_STAGE).odb
VIEWS_CORNERS = SS FF
VIEWS_MODES   = func shift bist

VIEWS_ENV = DESIGN_DIR=$(LAYOUT_DIR) FINAL_STAGE=$(FINAL_STAGE) VIEWS_DIR=$(VIEWS_DIR) SDC_FILE=$(LAYOUT_SDC)

# The layout files are the ones that sign-off reads, and they must be of
# the final stage.
signoff_file = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"][sys.argv[2]])' $(CONFIG) $(1))
VIEWS_DEF := $(LAYOUT_DIR)/$(notdir $(call signoff_file,def))
VIEWS_GDS := $(LAYOUT_DIR)/$(notdir $(call signoff_file,gds))

VIEWS = $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v .pg.v \
          $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) \
          $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))
VIEWS_READS = $(VIEWS_CHECKS)/netlist.txt $(foreach mode,$(VIEWS_MODES),$(VIEWS_CHECKS)/sdc_$(mode).txt)

# $(1): script, $(2): log, $(3): more environment. A failed run shows the
# end of its log.
define views_run
	@mkdir -p $(VIEWS_CHECKS) $(VIEWS_LOGS)
	$(VIEWS_ENV) $(3) $(PNR) -exit flow/$(1).tcl > $(VIEWS_LOGS)/$(2).log 2>&1 \
	  || { tail -30 $(VIEWS_LOGS)/$(2).log; exit 1; }
endef

$(VIEWS_CHECKS)/stage.txt: $(CONFIG) FORCE
	@mkdir -p $(@D)
	@test "$(notdir $(VIEWS_DEF)) $(notdir $(VIEWS_GDS))" = "$(FINAL_STAGE).def $(FINAL_STAGE).gds" \
	  || { echo "views: sign-off reads $(VIEWS_DEF) and $(VIEWS_GDS), not the $(FINAL_STAGE) layout"; exit 1; }
	@echo "$(FINAL_STAGE) $(VIEWS_DEF) $(VIEWS_GDS)" | cmp -s - $@ 2>/dev/null || echo "$(FINAL_STAGE) $(VIEWS_DEF) $(VIEWS_GDS)" > $@

# GDS
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_CHECKS)/stage.txt $(call content,$(VIEWS_GDS))
	cp $(VIEWS_GDS) $@.tmp
	cmp $(VIEWS_GDS) $@.tmp
	mv $@.tmp $@

# PARASITICS
# EXTRACT comes from the layout's make include.
$(VIEWS_CHECKS)/extracted.spef: $(VIEWS_CHECKS)/stage.txt $(call content,flow/views_extract.tcl $(LAYOUT_SETTINGS) $(VIEWS_DEF))
	@mkdir -p $(VIEWS_LOGS)
	VIEWS_DEF=$(VIEWS_DEF) VIEWS_SPEF=$@.tmp $(EXTRACT) flow/views_extract.tcl > $(VIEWS_LOGS)/extract.log 2>&1 \
	  || { tail -30 $(VIEWS_LOGS)/extract.log; exit 1; }
	mv $@.tmp $@

# The kit has one rules set, so each corner's file is the same extraction.
$(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_CHECKS)/extracted.spef
	cp $< $@

# ABSTRACT AND NETLISTS
$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pg.v $(VIEWS_CHECKS)/keepout.txt &: \
    $(VIEWS_CHECKS)/stage.txt $(call content,flow/views_abstract.tcl $(LAYOUT_SETTINGS) $(VIEWS_ODB))
	$(call views_run,views_abstract,abstract)

# TIMING MODELS
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP)_%.spef $(call content,flow/views_model.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC) $(VIEWS_ODB))
	$(call views_run,views_model,model_$*,VIEWS_CORNER=$* VIEWS_SPEF=$<)

# CONSTRAINTS
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/$(TOP)_SS.spef \
    $(call content,flow/views_sdc.tcl $(LAYOUT_SETTINGS) $(SDC_FILES) $(VIEWS_ODB))
	$(call views_run,views_sdc,sdc_$*,VIEWS_MODE=$* VIEWS_SDC=constraints/$(TOP)_$*.sdc VIEWS_SPEF=$<)

# READ-BACK
# Each SDC is read at each corner in a fresh session and must read without
# a warning and apply what the project's own file applies.
$(VIEWS_CHECKS)/sdc_%.txt: $(VIEWS_DIR)/$(TOP)_%.sdc flow/views_read_sdc.tcl scripts/views_check.py
	@mkdir -p $(VIEWS_LOGS)
	@for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_ENV) VIEWS_MODE=$* VIEWS_CORNER=$$corner $(PNR) -exit flow/views_read_sdc.tcl \
	    > $(VIEWS_LOGS)/read_sdc_$*_$$corner.log 2>&1 || { tail -30 $(VIEWS_LOGS)/read_sdc_$*_$$corner.log; exit 1; }; \
	done
	{ python3 scripts/views_check.py logs $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LOGS)/read_sdc_$*_$(corner).log) \
	  && python3 scripts/views_check.py sdc --view $< --project $(VIEWS_CHECKS)/sdc_$*_project.sdc \
	       $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECKS)/sdc_$*_$(corner).sdc); } > $@.tmp; \
	  status=$$?; cat $@.tmp; test $$status -eq 0 && mv $@.tmp $@

# Both netlists are linked, and both corners' parasitics read onto each.
$(VIEWS_CHECKS)/netlist.txt: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pg.v \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef) flow/views_read_netlist.tcl scripts/views_check.py
	@mkdir -p $(VIEWS_LOGS)
	@for netlist in v pg.v; do \
	  $(VIEWS_ENV) VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).$$netlist \
	    $(foreach corner,$(VIEWS_CORNERS),VIEWS_SPEF_$(corner)=$(VIEWS_DIR)/$(TOP)_$(corner).spef) \
	    $(PNR) -exit flow/views_read_netlist.tcl > $(VIEWS_LOGS)/read_netlist_$$netlist.log 2>&1 \
	    || { tail -30 $(VIEWS_LOGS)/read_netlist_$$netlist.log; exit 1; }; \
	done
	python3 scripts/views_check.py logs $(VIEWS_LOGS)/read_netlist_v.log $(VIEWS_LOGS)/read_netlist_pg.v.log > $@.tmp; \
	  status=$$?; cat $@.tmp; test $$status -eq 0 && mv $@.tmp $@

# MODELS AGAINST THE BLOCK
# The block is timed flat on its layout and extraction, and the model with
# the abstract in a fresh session, at each corner.
$(VIEWS_CHECKS)/timing_block_%.txt: $(VIEWS_DIR)/$(TOP)_%.spef $(call content,flow/views_timing.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC) $(VIEWS_ODB))
	$(call views_run,views_timing,timing_block_$*,VIEWS_CORNER=$* VIEWS_SIDE=block VIEWS_SPEF=$<)

$(VIEWS_CHECKS)/timing_model_%.txt: $(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP).lef $(VIEWS_CHECKS)/keepout.txt flow/views_timing.tcl
	$(call views_run,views_timing,timing_model_$*,VIEWS_CORNER=$* VIEWS_SIDE=model)

# The report is written whatever the result, and the stamp only when every
# difference is within the limit.
$(VIEWS_CHECKS)/compare.ok: $(foreach side,block model,$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECKS)/timing_$(side)_$(corner).txt)) \
    scripts/views_check.py
	@rm -f $@
	python3 scripts/views_check.py compare --tables $(VIEWS_CHECKS) --corners $(VIEWS_CORNERS) --stage $(FINAL_STAGE) \
	  --output $(VIEWS_DIR)/compare.txt > $(VIEWS_CHECKS)/compare.log; status=$$?; cat $(VIEWS_CHECKS)/compare.log; \
	  test $$status -eq 0 && touch $@

views-build: $(VIEWS) $(VIEWS_READS) $(VIEWS_CHECKS)/compare.ok
	@cat $(VIEWS_DIR)/compare.txt

views: gds
	$(MAKE) --no-print-directory views-build
