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

# RELEASE EQUIVALENCE
# The synthesized netlist of rtl/ against a reference written from the RTL of
# the previous release, taken from git by commit (the tag may be missing in a
# fresh clone). Both sides sit in the same port wrapper, which leaves
# scan_out open and masks ring_out_data with ring_out_valid: the ring node
# holds its last byte between frames where the previous release followed the
# input, and the interface reads the byte only while the valid is high.
# RELEASE_MASK=none passes the byte through unmasked. The clock gates stay in
# as kit cells, scan_en and test_mode are held low, and the control rule is
# off, so glitches on the gated clocks are not judged here.
# The SRAM macros are boxes compared at their pins. An edge that the trunk
# gate takes from a macro's clock therefore counts as a difference even while
# the macro is disabled, and clock_gates: as_enables does not change that.
RELEASE_BASE     ?= b97ab95
RELEASE_NAME     ?= 1.3
RELEASE_OUT      ?= build/equiv_release
RELEASE_BUDGET_S ?= 900
RELEASE_MASK     ?= ring_out_valid
release_mask_pin  = $(if $(filter none,$(RELEASE_MASK)),1'b1,$(RELEASE_MASK))

define RELEASE_PORTS_V
module $(TOP)_ports (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire [15:0] s_axis_tdata,
  input  wire        s_axis_tuser,
  input  wire        s_axis_tlast,
  input  wire        s_axis_tvalid,
  output wire        s_axis_tready,
  output wire [15:0] m_axis_tdata,
  output wire        m_axis_tuser,
  output wire        m_axis_tlast,
  output wire        m_axis_tvalid,
  input  wire        m_axis_tready,
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire [7:0]  ring_in_data,
  input  wire        ring_in_valid,
  output wire [7:0]  ring_out_data,
  output wire        ring_out_valid,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in
);
  wire [7:0] ring_out_byte;
  wire [7:0] scan_out;

  $(TOP) u_core (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .s_axis_tdata(s_axis_tdata), .s_axis_tuser(s_axis_tuser), .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata), .m_axis_tuser(m_axis_tuser), .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(m_axis_tready),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data), .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_byte), .ring_out_valid(ring_out_valid),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

$(foreach bit,0 1 2 3 4 5 6 7,  AND2x2_ASAP7_75t_L u_mask_$(bit) (.A(ring_out_byte[$(bit)]), .B($(release_mask_pin)), .Y(ring_out_data[$(bit)]));
)endmodule
endef
export RELEASE_PORTS_V

# The result line is written whatever the verdict, and only exit 0 passes.
.PHONY: equiv-release
equiv-release: $(SYNTH_NETLIST)
	@rm -rf $(RELEASE_OUT) && mkdir -p $(RELEASE_OUT)/base $(RELEASE_OUT)/work/in
	@git cat-file -e '$(RELEASE_BASE)^{commit}' 2>/dev/null \
	  || { echo "FAIL equiv-release: git has no commit $(RELEASE_BASE) of release $(RELEASE_NAME); fetch it first"; exit 1; }
	@git show $(RELEASE_BASE):design.json \
	  | python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))' > $(RELEASE_OUT)/base/files.txt \
	  || { echo "FAIL equiv-release: no file list in design.json at $(RELEASE_BASE)"; exit 1; }
	@for file in $$(cat $(RELEASE_OUT)/base/files.txt); do \
	  mkdir -p $(RELEASE_OUT)/base/$$(dirname $$file); \
	  git show $(RELEASE_BASE):$$file > $(RELEASE_OUT)/base/$$file \
	    || { echo "FAIL equiv-release: git cannot give $$file at $(RELEASE_BASE)"; exit 1; }; \
	done
	@printf '%s\n' "$$RELEASE_PORTS_V" > $(RELEASE_OUT)/work/in/ports.v
	@(cd $(RELEASE_OUT)/base && $(SYNTH) ref --top $(TOP)_ports $(addprefix --lib ,$(SLOW_LIBS) $(SRAM_LIBS)) \
	  --findings ../work/in/reference.findings -o ../work/in/reference.v $$(cat files.txt) ../work/in/ports.v) \
	  > $(RELEASE_OUT)/ref.log 2>&1 || { tail -20 $(RELEASE_OUT)/ref.log; echo "FAIL equiv-release: reference"; exit 1; }
	@cp $(SYNTH_NETLIST) $(RELEASE_OUT)/work/in/netlist.v
	@cp -r $(BUILD)/syn/stages $(RELEASE_OUT)/work/in/stages
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(RELEASE_OUT)/work/in/reference.findings; then golden_x=dont_care; fi; \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/ports.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(TOP)_ports'" \
	  "verilog_design2_top: '$(TOP)_ports'" \
	  "liberty_files: $(call quote_list,$(SLOW_LIBS) $(SRAM_LIBS))" \
	  "ignored_cells: $(call quote_list,$(EQUIV_IGNORED_CELLS))" \
	  "mode: replace" \
	  "reset: {core_rst_n: 0, ring_rst_n: 0}" \
	  "reset_cycles: 1" \
	  "settle_on: two_clocks" \
	  "golden_x: $$golden_x" \
	  "coarse_cells: true" \
	  "clock: ['core_clk', 'ring_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "hints: ['in/stages']" \
	  "threads: 4" \
	  "budget_wall_s: $(RELEASE_BUDGET_S)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  "trace_vcd: 'trace.vcd'" > $(RELEASE_OUT)/work/job.yaml
	@start=$$(date +%s); \
	(cd "$$(realpath $(RELEASE_OUT)/work)" && $(EQUIV) --config job.yaml > run.log 2>&1); status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -m1 -o 'Verdict: [A-Z-]*' $(RELEASE_OUT)/work/run.log | cut -d' ' -f2); \
	grep -E 'Found difference for|Verdict' $(RELEASE_OUT)/work/run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'; \
	python3 -c "import json, os, sys; path = sys.argv[1]; \
	  print('why:', json.load(open(path))['why'] if os.path.exists(path) else 'no report')" $(RELEASE_OUT)/work/report.json; \
	if [ "$$status" = 0 ]; then result=PASS; else result=FAIL; fi; \
	echo "$$result equiv-release base=$(RELEASE_BASE) mask=$(RELEASE_MASK) exit=$$status verdict=$${verdict:-none} proof_s=$$seconds" \
	  | tee $(RELEASE_OUT)/result.txt; \
	exit $$status
