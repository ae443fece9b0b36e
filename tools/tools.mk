# TOOLS
SYNTH = gatesyn
PNR   = laypnr
SIM   = poppy
EQUIV = eqcheck
DRAW  = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

TOOL_VERSIONS = $(shell $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version)

# KIT VIEWS
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
# Every threshold the layout may place, so that a netlist with RVT cells from
# the Vt recovery reads.
SLOW_LIBS = $(foreach flavor,LVT SLVT RVT,\
              $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_2*.lib.gz)) \
              $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib)
SRAM_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram_256x128.lib

# SYNTHESIS
# $(1): output folder, $(2): design description if not design.json. The
# script reads the SDC from the root.
define synth_recipe
	@mkdir -p $(1)/logs
	$(SYNTH) tools/synth.tcl $(1) $(2) > $(1)/logs/1_synth.log 2>&1 \
	  || { tail -40 $(1)/logs/1_synth.log; exit 1; }
	@grep -h 'FLOW-040\|PROOF-001' $(1)/logs/1_synth.log
	@cat $(1)/syn/cells.rpt $(1)/syn/timing.rpt
endef

# EQUIVALENCE
# $(1): netlist, $(2): work folder, $(3): stages of the synthesis run,
# $(4): RTL files if not those of design.json.
# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one level down. Stitched chains
# drive scan_out, which the RTL ties low: the port is taken off both sides,
# and scan_en is held low.
EQUIV_IGNORED_CELLS = TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL TAPCELL_ASAP7_75t_R
EQUIV_BUDGET_S = 900
quote_list = [$(subst $(space),$(comma) ,$(foreach item,$(1),'$(item)'))]
space := $(subst ,, )
comma := ,

define equiv_recipe
	@rm -rf $(2) && mkdir -p $(2)/in
	@echo "equivalence: $(1) against the RTL in $(2)"
	@$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS) $(SRAM_LIBS)) --remove-port scan_out \
	  --findings $(2)/in/reference.findings -o $(2)/in/reference.v $(or $(4),$(RTL_FILES)) > $(2)/ref.log 2>&1 \
	  || { tail -20 $(2)/ref.log; exit 1; }
	@python3 -c "import re, sys; text = open(sys.argv[1]).read(); head, cut, body = text.partition(');'); \
	  head = re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', head, count=1); \
	  body = re.sub(r'\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;', r'wire \1scan_out;', body, count=1); \
	  open(sys.argv[2], 'w').write(head + cut + body)" $(1) $(2)/in/netlist.v
	@cp -r $(3) $(2)/in/stages
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/reference.findings; then \
	  golden_x=dont_care; echo "equivalence: the RTL leaves values open (reference.findings), so an x of the RTL may take any value"; \
	fi; \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: $(call quote_list,$(SLOW_LIBS) $(SRAM_LIBS))" \
	  "ignored_cells: $(call quote_list,$(EQUIV_IGNORED_CELLS))" \
	  "mode: replace" \
	  "golden_x: $$golden_x" \
	  "coarse_cells: true" \
	  "clock: ['core_clk', 'ring_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: 4" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(2)/job.yaml
	@(cd "$$(realpath $(2))" && $(EQUIV) --config job.yaml > run.log 2>&1); status=$$?; \
	  grep 'Verdict' $(2)/run.log || tail -20 $(2)/run.log; exit $$status
endef

# SIMULATION
# $(1): sources, $(2): cell libraries (their modules are taken only where
# used), $(3): top modules, $(4): plusargs, $(5): log, $(6): limit in seconds.
# The exit code is appended to the log, so that the script reading it sees a
# crash or a time-out. Specify blocks are off: the kit's cell models then run
# with zero delay from unknown states.
SIM_THREADS = 4

define sim_run
	timeout $(6) $(SIM) sim --threads $(SIM_THREADS) -nospecify $(addprefix -v ,$(2)) \
	  $(addprefix --top ,$(3)) $(1) $(4) > $(5) 2>&1; echo "simulator exit $$?" >> $(5)
endef
