# MUTANT PROOFS
PROOF_OUT      ?= build/proofs
PROOF_BUDGET_S ?= 300
PROOF_PERIOD_PS := $(shell python3 -c 'import json; print(round(1000 * json.load(open("design.json"))["clocks"][0]["period_ns"]))')

# name:unit:expected exit code (0 equivalent, 1 not equivalent). A name
# applies tests/mutants/NAME.patch to a copy of the RTL. The unit_ entries
# take the unpatched RTL, so that an equivalent verdict is seen to be
# reachable with these settings.
PROOFS = \
  coef_slot0_not_freed:kdb_coef_interp:0 \
  line_timing_read_reset_bank1:kdb_line_timing:0 \
  cdc_probe_count_hold:kdb_cdc:0 \
  cdc_commit_ack_low:kdb_cdc:1 \
  unit_coef_interp:kdb_coef_interp:0 \
  unit_line_timing:kdb_line_timing:0 \
  unit_cdc:kdb_cdc:0

proof_field = $(word $(2),$(subst :, ,$(filter $(1):%,$(PROOFS))))
PROOF_NAMES = $(foreach proof,$(PROOFS),$(firstword $(subst :, ,$(proof))))

# Clocks and synchronous resets of each unit
PROOF_CLOCKS         = clk
PROOF_RESETS         = rst_n
PROOF_CLOCKS_kdb_cdc = core_clk ring_clk
PROOF_RESETS_kdb_cdc = core_rst_n ring_rst_n
proof_clocks = $(or $(PROOF_CLOCKS_$(1)),$(PROOF_CLOCKS))
proof_resets = $(or $(PROOF_RESETS_$(1)),$(PROOF_RESETS))
reset_map    = {$(subst :,: ,$(subst $(space),$(comma)$(space),$(foreach reset,$(1),$(reset):0)))}

# $(1): name, $(2): unit, $(3): expected exit code, $(4): folder.
# The unit is synthesized as its own top and compared with a reference of its
# unpatched RTL. Mode replace claims that after one reset tick every run of
# the mutant is a run of the RTL, whose unreset registers may start anywhere.
# With two clocks the reset takes one tick of each (settle_on), because
# eqcheck otherwise leaves the result open when the clocks start out of step.
define proof_recipe
	@rm -rf $(4) && mkdir -p $(4)/tree $(4)/work/in
	@cp --parents $(RTL_FILES) $(4)/tree/
	@if [ "$(filter unit_%,$(1))" = "" ]; then \
	  patch --quiet --forward --fuzz 0 --no-backup-if-mismatch -p1 -d $(4)/tree -i $(CURDIR)/tests/mutants/$(1).patch \
	    || { echo "FAIL $(1): the patch does not apply"; exit 1; }; \
	  changed=0; for file in $(RTL_FILES); do cmp -s $$file $(4)/tree/$$file || changed=1; done; \
	  [ $$changed = 1 ] || { echo "FAIL $(1): the patch changes nothing"; exit 1; }; \
	fi
	@start=$$(date +%s); \
	(cd $(4)/tree && $(SYNTH) --top $(2) $(addprefix --lib ,$(SLOW_LIBS) $(SRAM_LIBS)) --registers keep --same-polarity \
	  --period $(PROOF_PERIOD_PS) --threads 4 --stages ../work/in/stages -o ../work/in/netlist.v $(RTL_FILES)) \
	  > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; echo "FAIL $(1): synthesis"; exit 1; }; \
	echo "$$(( $$(date +%s) - start ))" > $(4)/synth_seconds
	@$(SYNTH) ref --top $(2) $(addprefix --lib ,$(SLOW_LIBS) $(SRAM_LIBS)) --findings $(4)/work/in/reference.findings \
	  -o $(4)/work/in/reference.v $(RTL_FILES) > $(4)/ref.log 2>&1 \
	  || { tail -20 $(4)/ref.log; echo "FAIL $(1): reference"; exit 1; }
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(4)/work/in/reference.findings; then golden_x=dont_care; fi; \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: $(call quote_list,$(SLOW_LIBS) $(SRAM_LIBS))" \
	  "mode: replace" \
	  "reset: $(call reset_map,$(call proof_resets,$(2)))" \
	  "reset_cycles: 1" \
	  $(if $(word 2,$(call proof_clocks,$(2))),"settle_on: two_clocks") \
	  "golden_x: $$golden_x" \
	  "coarse_cells: true" \
	  "clock: $(call quote_list,$(call proof_clocks,$(2)))" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: 4" \
	  "budget_wall_s: $(PROOF_BUDGET_S)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  "trace_vcd: 'trace.vcd'" > $(4)/work/job.yaml
	@start=$$(date +%s); \
	(cd "$$(realpath $(4)/work)" && $(EQUIV) --config job.yaml > run.log 2>&1); status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -m1 -o 'Verdict: [A-Z-]*' $(4)/work/run.log | cut -d' ' -f2); \
	{ grep -E 'Found difference for|Verdict' $(4)/work/run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'; \
	  python3 -c "import json, os, sys; path = sys.argv[1]; \
	    print('why:', json.load(open(path))['why'] if os.path.exists(path) else 'no report')" $(4)/work/report.json; } \
	  > $(4)/verdict.log; \
	if [ "$$status" = "$(3)" ]; then result=PASS; else result=FAIL; fi; \
	echo "$$result $(1) unit=$(2) expected_exit=$(3) exit=$$status verdict=$${verdict:-none} synthesis_s=$$(cat $(4)/synth_seconds) proof_s=$$seconds" \
	  > $(4)/result.txt; \
	cat $(4)/result.txt $(4)/verdict.log
endef

# Each proof keeps its result line, whatever the verdict, and the summary
# decides. A proof that stops before writing one fails the target.
define proof_rule
$(PROOF_OUT)/$(1)/result.txt: FORCE
	$$(call proof_recipe,$(1),$(call proof_field,$(1),2),$(call proof_field,$(1),3),$(PROOF_OUT)/$(1))
endef
$(foreach name,$(PROOF_NAMES),$(eval $(call proof_rule,$(name))))

# Each proof takes four threads, so they run one at a time.
.PHONY: mutant-proofs
.NOTPARALLEL: mutant-proofs
mutant-proofs: $(foreach name,$(PROOF_NAMES),$(PROOF_OUT)/$(name)/result.txt)
	@cat $^ > $(PROOF_OUT)/summary.txt
	@echo "== mutant proofs"
	@cat $(PROOF_OUT)/summary.txt
	@passed=$$(grep -c '^PASS ' $(PROOF_OUT)/summary.txt); failed=$$(grep -vc '^PASS ' $(PROOF_OUT)/summary.txt); \
	  echo "mutant-proofs: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -eq $(words $(PROOFS))
