# PROJECT CHECKS
# Targets of the specification that the sign-off does not measure. Each check
# prints a PASS or FAIL line per item and a summary. A missing input, an
# unparsed line, a crash or a time-out fails it.

SCRIPTS_OUT ?= build/scripts

# The final layout is taken once it exists, else the placed one.
CHECK_STAGE   ?= $(if $(wildcard $(LAYOUT_DIR)/$(FINAL_STAGE).def),$(FINAL_STAGE),3_3_detail_place)
CHECK_DEF     ?= $(LAYOUT_DIR)/$(CHECK_STAGE).def
CHECK_NETLIST ?= $(LAYOUT_DIR)/$(CHECK_STAGE).v
CHECK_SPEF    ?= $(wildcard $(LAYOUT_DIR)/$(CHECK_STAGE).spef)
SCAN_CHAINS   ?= $(LAYOUT_DIR)/scan_chains.txt

.PHONY: project-checks scan-shift-sim xprop-sim power sram-duty design-targets spare-report review-sims trunk-checks
project-checks: scan-shift-sim xprop-sim power sram-duty design-targets spare-report review-sims trunk-checks

# CELL MODELS
# The kit models RVT cells only. The same behaviour serves the LVT and SLVT
# names, so renamed copies are made outside the repository beside the RVT
# models.
KIT_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS     = $(SCRIPTS_OUT)/cells/asap7_cells.v

$(CELL_MODELS):
	@mkdir -p $(@D)
	for flavor in R L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $(KIT_CELL_MODELS)/asap7sc7p5t_*.v $(KIT_CELL_MODELS)/empty.v; \
	done > $@.tmp
	mv $@.tmp $@

SRAM_MODELS = tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv

# $(1): checking command, $(2): result file. The result is kept and shown.
define report
	$(1) > $(2); status=$$?; cat $(2); exit $$status
endef

# SCAN SHIFT
SCAN_DIR = $(SCRIPTS_OUT)/scan_shift

scan-shift-sim: $(CHECK_NETLIST) $(SCAN_CHAINS) $(CELL_MODELS) scripts/scan_shift_tb.sv
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/sim.log
	python3 scripts/scan_shift_sim.py pattern --chains $(SCAN_CHAINS) --pattern $(SCAN_DIR)/pattern.hex > $(SCAN_DIR)/plusargs
	$(call sim_run,$(CHECK_NETLIST) $(SRAM_MODELS) scripts/scan_shift_tb.sv,$(CELL_MODELS),scan_shift_tb,$$(cat $(SCAN_DIR)/plusargs),$(SCAN_DIR)/sim.log,600)
	$(call report,python3 scripts/scan_shift_sim.py check --chains $(SCAN_CHAINS) --log $(SCAN_DIR)/sim.log,$(SCAN_DIR)/result.txt)

# UNKNOWN CONTROL OUTPUTS
# Four-state runs of the checked netlist under the bench, which asserts both
# resets before the first clock edge and then carries frames, ring traffic,
# a scan shift and mid-run resets. The simulator is given no start value and
# the kit's cell and SRAM models set none, so every register, latch and SRAM
# word starts unknown. XPROP_NETLIST may name another netlist.
XPROP_DIR     = $(SCRIPTS_OUT)/xprop
XPROP_CASES   = workload ring resets
XPROP_LOGS    = $(foreach case,$(XPROP_CASES),$(XPROP_DIR)/$(case).log)
XPROP_NETLIST ?= $(CHECK_NETLIST)
BENCH_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# Every run starts afresh, so that a log left by a crash is never read again.
$(XPROP_DIR)/%.log: $(XPROP_NETLIST) $(BENCH_FILES) $(SRAM_MODELS) $(CELL_MODELS) scripts/xprop_monitor.sv FORCE
	@mkdir -p $(@D)
	$(call sim_run,$(XPROP_NETLIST) $(BENCH_FILES) $(SRAM_MODELS) scripts/xprop_monitor.sv,$(CELL_MODELS),kazoo_dbl_tb xprop_monitor,+test=$*,$@,300)

xprop-sim: $(XPROP_LOGS) signoff/pending
	$(call report,python3 scripts/xprop_sim.py $(XPROP_LOGS) --pending signoff/pending,$(XPROP_DIR)/result.txt)

# REVIEW BENCHES
# Design review rows whose failing case the port bench cannot reach (it may
# not look inside the design) have a bench of their own in tests/review. Each
# runs on the RTL and must print a REVIEW PASS line and no REVIEW FAIL line.
REVIEW_DIR     = $(SCRIPTS_OUT)/review
REVIEW_BENCHES = $(wildcard tests/review/*_tb.sv)
REVIEW_LOGS    = $(patsubst tests/review/%.sv,$(REVIEW_DIR)/%.log,$(REVIEW_BENCHES))

$(REVIEW_DIR)/%.log: tests/review/%.sv $(RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS)
	@mkdir -p $(@D)
	$(call sim_run,$(RTL_FILES) $(SRAM_MODELS) $<,$(CELL_MODELS),$*,,$@.tmp,300)
	mv $@.tmp $@

review-sims: $(REVIEW_LOGS)
	@test -n "$(REVIEW_LOGS)" || { echo "FAIL review benches: none found"; exit 1; }
	@status=0; for log in $(REVIEW_LOGS); do \
	  if grep -q '^REVIEW PASS' $$log && ! grep -q 'REVIEW FAIL' $$log && grep -q '^simulator exit 0$$' $$log; then \
	    echo "PASS $$(basename $$log .log): $$(grep -m1 '^REVIEW PASS' $$log | cut -c13-)"; \
	  else \
	    echo "FAIL $$(basename $$log .log): $$(grep -m1 -i 'REVIEW FAIL\|error' $$log || tail -1 $$log)"; status=1; \
	  fi; \
	done; exit $$status

# TRUNK GATE CHECKS
# Every testbench run of design.json at RTL, with the trunk gate's assertions
# (tb/kdb_clock_checks.sv) bound into the design. The sign-off's bench may
# not look inside the design, so they run here. A run passes on BENCH PASS
# with no ERROR line and a clean exit.
TRUNK_DIR      = $(SCRIPTS_OUT)/trunk_checks
BENCH_PLUSARGS = python3 -c 'import json, sys; print(json.load(open("design.json"))["bench"]["plusargs"][int(sys.argv[1])])'
BENCH_RUNS    := $(shell python3 -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))')
TRUNK_LOGS     = $(foreach run,$(shell seq 0 $$(( $(BENCH_RUNS) - 1 ))),$(TRUNK_DIR)/run_$(run).log)

$(TRUNK_DIR)/run_%.log: tb/kdb_clock_checks.sv tb/kazoo_dbl_tb.sv design.json $(RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS)
	@mkdir -p $(@D)
	$(call sim_run,$(RTL_FILES) tb/kazoo_dbl_tb.sv $(SRAM_MODELS) tb/kdb_clock_checks.sv,$(CELL_MODELS),kazoo_dbl_tb,$$($(BENCH_PLUSARGS) $*),$@.tmp,300)
	mv $@.tmp $@

trunk-checks: $(TRUNK_LOGS)
	@test -n "$(TRUNK_LOGS)" || { echo "FAIL trunk checks: no bench runs in design.json"; exit 1; }
	@status=0; for run in $(shell seq 0 $$(( $(BENCH_RUNS) - 1 ))); do \
	  log=$(TRUNK_DIR)/run_$$run.log; name="$$($(BENCH_PLUSARGS) $$run)"; \
	  if [ "$$(grep -v '^simulator exit' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'ERROR\|BENCH FAIL' $$log \
	     && grep -q '^simulator exit 0$$' $$log; then \
	    echo "PASS $$name"; \
	  else \
	    echo "FAIL $$name: $$(grep -m1 'ERROR\|BENCH FAIL' $$log || tail -2 $$log | head -1)"; status=1; \
	  fi; \
	done; exit $$status

# WORKLOAD ACTIVITY
# The bench's workload run on the netlist. The first run finds the windows
# from its FIGURE lines. The second dumps the top level's nets in each window
# and counts SRAM enables. Its dump is cut into one file a window, in which
# every cell pin is declared on its net, as the DEF connects them.
WORKLOAD_DIR     = $(SCRIPTS_OUT)/workload
WORKLOAD_SOURCES = $(CHECK_NETLIST) $(BENCH_FILES) $(SRAM_MODELS)
WORKLOAD_CASE    = $(wildcard tests/cases/workload/*.hex)

$(WORKLOAD_DIR)/windows.txt: $(WORKLOAD_SOURCES) $(WORKLOAD_CASE) $(CELL_MODELS) scripts/activity.py
	@mkdir -p $(@D)
	$(call sim_run,$(WORKLOAD_SOURCES),$(CELL_MODELS),kazoo_dbl_tb,+test=workload,$(WORKLOAD_DIR)/windows.log,900)
	python3 scripts/activity.py windows $(WORKLOAD_DIR)/windows.log > $@.tmp
	mv $@.tmp $@

$(WORKLOAD_DIR)/activity.log: $(WORKLOAD_DIR)/windows.txt $(CHECK_DEF) scripts/activity.py scripts/activity_dump.sv \
                              scripts/sram_duty_probe.sv
	$(call sim_run,$(WORKLOAD_SOURCES) scripts/activity_dump.sv scripts/sram_duty_probe.sv,$(CELL_MODELS),kazoo_dbl_tb activity_dump,+test=workload $$(cat $<) +dump_file=$(WORKLOAD_DIR)/workload.vcd,$@.tmp,1800)
	python3 scripts/activity.py same $@.tmp --windows $<
	python3 scripts/activity.py split $(WORKLOAD_DIR)/workload.vcd --def $(CHECK_DEF) --windows $< --out $(WORKLOAD_DIR)
	rm -f $(WORKLOAD_DIR)/workload.vcd
	mv $@.tmp $@

# POWER
# Extracted parasitics come from a SPEF where the layout wrote one, else from
# extraction of the routed DEF, else from the placement estimate. Each
# window's power is also broken down by kind, clock network, cell group
# (registers, logic, SRAM interface, spares), unit and threshold voltage in
# $(POWER_DIR)/breakdown.txt.
POWER_DIR        = $(SCRIPTS_OUT)/power
POWER_PARASITICS ?= $(if $(CHECK_SPEF),spef,$(if $(filter $(FINAL_STAGE),$(CHECK_STAGE)),extract,estimate))

power: $(WORKLOAD_DIR)/activity.log $(CHECK_DEF) $(CHECK_SPEF) scripts/power.tcl constraints/kazoo_dbl_func.sdc \
       flow/used_spares.csv signoff/pending
	@mkdir -p $(POWER_DIR)
	$(call report,python3 scripts/power.py --def $(CHECK_DEF) --spef "$(CHECK_SPEF)" --parasitics $(POWER_PARASITICS) \
	  --sdc constraints/kazoo_dbl_func.sdc --activity $(WORKLOAD_DIR) --reports $(POWER_DIR) \
	  --used-spares flow/used_spares.csv --pending signoff/pending,$(POWER_DIR)/result.txt)

# SRAM DUTY
sram-duty: $(WORKLOAD_DIR)/activity.log
	$(call report,python3 scripts/sram_duty.py $< --netlist $(CHECK_NETLIST),$(WORKLOAD_DIR)/sram_duty.txt)

# DESIGN TARGETS
design-targets: $(CHECK_DEF) $(CHECK_NETLIST) scripts/check_floorplan.py $(LAYOUT_SETTINGS)
	@mkdir -p $(SCRIPTS_OUT)
	$(call report,python3 scripts/design_targets.py $(CHECK_DEF) --netlist $(CHECK_NETLIST),$(SCRIPTS_OUT)/design_targets.txt)

# SPARE CELLS
# Mix, groups, ties and reach of the spares against the plan (Kazoo-DBL
# specification, section Spare cells).
spare-report: $(CHECK_DEF) scripts/spare_report.py $(LAYOUT_SETTINGS)
	$(call report,python3 scripts/spare_report.py $(CHECK_DEF) --settings $(LAYOUT_SETTINGS),$(LAYOUT_DIR)/spare_report.txt)

# IR DROP MAP
# Drawn from a sign-off run's drop files and the DEF that the run analysed,
# scaled to 1.25 times full load. ir-sources prints the [power] feed points
# for the bumps from a routed DEF's M9 straps.
IR_RUN         ?= build/signoff/kazoo_dbl
IR_MAP         ?= $(IR_RUN)/ir_map.png
IR_NAME        ?= $(error give the run's name for the map's title, such as IR_NAME="run 007")
IR_SOURCES_DEF ?= $(CHECK_DEF)
MACRO_LEFS      = $(foreach macro,fakeram_256x64 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

.PHONY: ir-map ir-sources
ir-map: $(IR_RUN)/ir/VDD.voltage.csv $(IR_RUN)/ir/VSS.voltage.csv $(IR_RUN)/layout/final.def scripts/ir_map.py
	python3 scripts/ir_map.py draw --run $(IR_RUN) --name "$(IR_NAME)" --def $(IR_RUN)/layout/final.def \
	  $(addprefix --lef ,$(MACRO_LEFS)) --out $(IR_MAP)

ir-sources: $(IR_SOURCES_DEF) scripts/ir_map.py
	@python3 scripts/ir_map.py sources --def $(IR_SOURCES_DEF)
