TOP       := kazoo_dbl
BUILD     := build/$(TOP)
STAMPS    := $(BUILD)/stamps
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)
SYNTH_NETLIST := $(BUILD)/1_synth.v
CONFIG    := signoff/$(TOP)_eco.toml

.DEFAULT_GOAL := all
.PHONY: all synth early-synth base-synth equiv signoff model-test cases-check clean FORCE
.PHONY: ci ci-function ci-place ci-equiv ci-early ci-floorplan

include tools/tools.mk
include tools/proofs.mk

# BUILD FOLDER
# build/ is normally a link to a cache folder. A missing one becomes a plain
# folder, and a dangling link gets its target back.
build:
	@if [ -L build ]; then mkdir -p "$$(readlink build)"; else mkdir -p build; fi

# CONTENT STAMPS
# A stage depends on the stamps of its inputs, not on the inputs. A stamp is
# rewritten only when the file's hash changes, so a new date alone redoes
# nothing.
content = $(addprefix $(STAMPS)/,$(addsuffix .sha,$(1)))

$(STAMPS)/%.sha: % FORCE | build
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ 2>/dev/null || sha256sum $< > $@

$(BUILD)/tool_versions.txt: FORCE | build
	@mkdir -p $(@D)
	@printf '%s\n' "$(TOOL_VERSIONS)" | cmp -s - $@ 2>/dev/null || printf '%s\n' "$(TOOL_VERSIONS)" > $@

FORCE:

# SYNTHESIS
$(SYNTH_NETLIST): $(call content,design.json $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk) \
                  $(BUILD)/tool_versions.txt
	$(call synth_recipe,$(BUILD))

synth: $(SYNTH_NETLIST)

early-synth: $(SYNTH_NETLIST)
	signoff run $(CONFIG) -j 4 --early $(SYNTH_NETLIST) --out $(BUILD)/early/synth

# BASE
# Release 1.3 changes metal only, so every layout stage is still the release
# 1.2 base, synthesized from release 1.2's RTL. That RTL is rebuilt from rtl/
# by a reverse patch and must hash as the committed list says, or the build
# stops. scripts/base_rtl.py writes both files from git.
BASE_DIR       := $(BUILD)/base
BASE_PATCH     := flow/base/release_1_2_rtl.patch
BASE_HASHES    := flow/base/release_1_2_rtl.sha256
BASE_RTL_FILES := $(addprefix $(BASE_DIR)/,$(RTL_FILES))
BASE_NETLIST   := $(BASE_DIR)/1_synth.v

$(BASE_RTL_FILES) &: $(call content,$(RTL_FILES) $(BASE_PATCH) $(BASE_HASHES))
	@rm -rf $(BASE_DIR)/patched && mkdir -p $(BASE_DIR)/patched
	@cp --parents $(RTL_FILES) $(BASE_DIR)/patched/
	patch --quiet --forward --fuzz 0 --no-backup-if-mismatch -p1 -d $(BASE_DIR)/patched -i $(CURDIR)/$(BASE_PATCH)
	@grep -v '^#' $(BASE_HASHES) | sed 's/^[0-9a-f]*  //' > $(BASE_DIR)/patched/listed.txt
	@printf '%s\n' $(RTL_FILES) | cmp -s - $(BASE_DIR)/patched/listed.txt \
	  || { echo "base: $(BASE_HASHES) does not list exactly the files of design.json"; exit 1; }
	@cd $(BASE_DIR)/patched && grep -v '^#' $(CURDIR)/$(BASE_HASHES) | sha256sum --check --strict --quiet - \
	  || { echo "base: the patched RTL differs from the hashes in $(BASE_HASHES)"; exit 1; }
	@rm -rf $(BASE_DIR)/rtl && mv $(BASE_DIR)/patched/rtl $(BASE_DIR)/rtl && rm -rf $(BASE_DIR)/patched
	@echo "base: $(words $(RTL_FILES)) files of release 1.2's RTL in $(BASE_DIR)/rtl"

# Only the file list differs from design.json.
$(BASE_DIR)/design.json: $(call content,design.json)
	@mkdir -p $(@D)
	python3 -c "import json, sys; design = json.load(open('design.json')); \
	  design['files'] = ['$(BASE_DIR)/' + name for name in design['files']]; \
	  json.dump(design, open(sys.argv[1], 'w'), indent=2)" $@.tmp
	mv $@.tmp $@

$(BASE_NETLIST): $(call content,$(BASE_DIR)/design.json $(BASE_RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk) \
                 $(BUILD)/tool_versions.txt
	$(call synth_recipe,$(BASE_DIR),$(BASE_DIR)/design.json)

base-synth: $(BASE_NETLIST)

# LAYOUT
LAYOUT_GOAL ?= gds
include flow/layout.mk
include scripts/scripts.mk
include flow/views.mk
include scripts/pictures.mk
include flow/metal_eco.mk

PLACED_DEF     ?= $(LAYOUT_DIR)/3_3_detail_place.def
PLACED_NETLIST ?= $(LAYOUT_DIR)/3_3_detail_place.v

$(PLACED_NETLIST): $(PLACED_DEF)

all: synth $(LAYOUT_GOAL) views

# EQUIVALENCE
# The synthesized netlist by default; EQ_NETLIST names another. The base
# synthesis and the layout's netlists are proved against the base RTL, with
# the base synthesis' stages as the hints.
EQ_NETLIST ?= $(SYNTH_NETLIST)
BASE_NETLISTS = $(BASE_NETLIST) $(foreach stage,3_3_detail_place 6_final 7_eco,$(LAYOUT_DIR)/$(stage).v)
EQ_BASE ?= $(if $(filter $(EQ_NETLIST),$(BASE_NETLISTS)),base)

ifeq ($(EQ_BASE),)
equiv: $(EQ_NETLIST) $(SYNTH_NETLIST)
	$(call equiv_recipe,$(EQ_NETLIST),$(BUILD)/equiv/$(basename $(notdir $(EQ_NETLIST))),$(BUILD)/syn/stages)
else
equiv: $(EQ_NETLIST) $(BASE_NETLIST) $(BASE_RTL_FILES)
	$(call equiv_recipe,$(EQ_NETLIST),$(BUILD)/equiv/base_$(basename $(notdir $(EQ_NETLIST))),$(BASE_DIR)/syn/stages,$(BASE_RTL_FILES))
endif

# SIGN-OFF
# The project's own checks run after the command, whatever its verdict, and
# the target fails if either fails. SIGNOFF_FLAGS adds --record or --release.
SIGNOFF_FLAGS ?=
SIGNOFF_OUT   ?= build/signoff/$(TOP)

signoff: synth $(LAYOUT_GOAL) views
	status=0; signoff run $(CONFIG) -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	  $(MAKE) --no-print-directory project-checks || status=1; exit $$status

# MODEL
model-test:
	python3 model/test_model.py

cases-check:
	python3 model/gen_cases.py --check

# CI
# Every step runs, and the summary counts them.
CI_OUT := build/ci
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI_STEPS := ci-function model-test cases-check ci-place ci-equiv ci-early ci-floorplan

ci-function:
	signoff run $(CONFIG) -j 4 --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/function

ci-place: $(PLACED_DEF) $(PLACED_NETLIST)

ci-equiv: $(PLACED_NETLIST) $(BASE_NETLIST) $(BASE_RTL_FILES)
	$(call equiv_recipe,$(PLACED_NETLIST),$(CI_OUT)/equiv,$(BASE_DIR)/syn/stages,$(BASE_RTL_FILES))

ci-early: $(PLACED_DEF)
	signoff run $(CONFIG) -j 4 --early $(PLACED_DEF) --out $(CI_OUT)/early

ci-floorplan: floorplan-check

ci: | build
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/summary.txt
	@for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then result=passed; else result=FAILED; fi; \
	  echo "$$step $$result" >> $(CI_OUT)/summary.txt; \
	done
	@cat $(CI_OUT)/summary.txt
	@passed=$$(grep -c ' passed$$' $(CI_OUT)/summary.txt); failed=$$(grep -c ' FAILED$$' $(CI_OUT)/summary.txt); \
	  echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

# CLEAN
clean:
	rm -rf $(BUILD) $(CI_OUT) build/signoff/$(TOP)
