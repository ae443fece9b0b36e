TOP       := kazoo_dbl
BUILD     := build/$(TOP)
STAMPS    := $(BUILD)/stamps
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)
SYNTH_NETLIST := $(BUILD)/1_synth.v
CONFIG    := signoff/$(TOP).toml

.DEFAULT_GOAL := all
.PHONY: all synth early-synth equiv signoff model-test cases-check clean FORCE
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

# LAYOUT
LAYOUT_GOAL ?= gds
include flow/layout.mk
include scripts/scripts.mk
include flow/views.mk
include scripts/pictures.mk

PLACED_DEF     ?= $(LAYOUT_DIR)/3_3_detail_place.def
PLACED_NETLIST ?= $(LAYOUT_DIR)/3_3_detail_place.v

$(PLACED_NETLIST): $(PLACED_DEF)

all: synth $(LAYOUT_GOAL) views

# EQUIVALENCE
# The synthesized netlist by default; EQ_NETLIST names another.
EQ_NETLIST ?= $(SYNTH_NETLIST)

equiv: $(EQ_NETLIST) $(SYNTH_NETLIST)
	$(call equiv_recipe,$(EQ_NETLIST),$(BUILD)/equiv/$(basename $(notdir $(EQ_NETLIST))),$(BUILD)/syn/stages)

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
CI_STEPS := ci-function model-test cases-check review-sims trunk-checks ci-place ci-equiv ci-early ci-floorplan

ci-function:
	signoff run $(CONFIG) -j 4 --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/function

ci-place: $(PLACED_DEF) $(PLACED_NETLIST)

ci-equiv: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(call equiv_recipe,$(PLACED_NETLIST),$(CI_OUT)/equiv,$(BUILD)/syn/stages)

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
