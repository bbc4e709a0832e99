# Tool commands of the flow

# Synthesis: the script takes the output folder, the price on SLVT leakage and the RTL files.
# A higher price moves cells from SLVT to LVT; 0.04 is the tool's default.
SYNTHESIS = gatesyn tools/synth.tcl
SLVT_LEAK_PRICE ?= 0.04

# Place and route: one session a stage, reading OpenROAD Tcl
LAYOUT = laypnr -exit

# Settings that only laypnr takes, read by the layout stages
export LAYOUT_HOOKS = tools/layout_hooks.tcl

# The flow's own tools are installed
.PHONY: tools-check-flow
tools-check-flow:
	@for tool in gatesyn laypnr; do command -v $$tool >/dev/null || { echo "missing: $$tool"; exit 1; }; done

# Own checks of the layout's netlist and of the RTL

CHECK_BUILD ?= build/checks
NETLIST_DIR ?= $(CHECK_BUILD)/netlist
NETLIST_EDIT ?=
ASAP7_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_@_SS_nldm_211120.lib.gz INVBUF_@_SS_nldm_220122.lib.gz \
	OA_@_SS_nldm_211120.lib.gz SIMPLE_@_SS_nldm_211120.lib.gz SEQ_@_SS_nldm_220123.lib,$(ASAP7_LIBS)/asap7sc7p5t_$(subst @,$(vt),$(group))))
MACRO_LIBS = $(ASAP7_LIBS)/fakeram_256x64.lib $(abspath views/sram_1r1w_128x64_tt.lib views/thermal_droop_sensor_ss.lib)
DESIGN_FIELD = $(shell python3 -c 'import json; design = json.load(open("design.json")); print(" ".join($(1)))')
CLOCK_PORTS = $(call DESIGN_FIELD,clock["port"] for clock in design["clocks"])

.PHONY: check-netlist run-equivalence run-equivalence-fault run-xprop run-xprop-fault

# Netlist of the latest layout stage, written again when its database changes
check-netlist:
	@stage=$$(bash scripts/latest_stage.sh $(FLOW_BUILD)) || exit 1; \
	mkdir -p $(NETLIST_DIR); \
	source="$$(realpath $(FLOW_BUILD)/$$stage.odb) $$(stat -c %Y $(FLOW_BUILD)/$$stage.odb) $(NETLIST_EDIT)"; \
	if [ -s $(NETLIST_DIR)/$$stage.v ] && [ "$$(cat $(NETLIST_DIR)/$$stage.source 2>/dev/null)" = "$$source" ]; then \
		echo "netlist: $(NETLIST_DIR)/$$stage.v is up to date"; \
	else \
		echo "netlist: writing $(NETLIST_DIR)/$$stage.v from $(FLOW_BUILD)/$$stage.odb $(if $(NETLIST_EDIT),with $(NETLIST_EDIT))"; \
		rm -f $(NETLIST_DIR)/$$stage.source; \
		NETLIST_DB=$(FLOW_BUILD)/$$stage.odb NETLIST_OUT=$(NETLIST_DIR)/$$stage.v NETLIST_EDIT=$(NETLIST_EDIT) \
			$(LAYOUT) scripts/write_netlist.tcl > $(NETLIST_DIR)/$$stage.log 2>&1 || { tail -n 20 $(NETLIST_DIR)/$$stage.log; exit 1; }; \
		grep '^fault:' $(NETLIST_DIR)/$$stage.log || true; \
		echo "$$source" > $(NETLIST_DIR)/$$stage.source; \
	fi; \
	echo $$stage > $(NETLIST_DIR)/latest

# Equivalence of the latest layout netlist with the RTL. The checker refuses paths through a
# symbolic link and inputs in its working folder, so it runs in the resolved folder with its
# inputs in in/. Scan is compared in functional mode, scan_out taken off both designs.
EQUIVALENCE_DIR ?= $(CHECK_BUILD)/equivalence
EQUIVALENCE_RTL ?= $(RTL_FILES)
EQUIVALENCE_BUDGET_S ?= 1800
run-equivalence: check-netlist
	@start=$$SECONDS; \
	stage=$$(cat $(NETLIST_DIR)/latest); \
	dir=$$(realpath -m $(EQUIVALENCE_DIR)); \
	rm -rf $$dir && mkdir -p $$dir/in || exit 1; \
	echo "equivalence: reference of the RTL in $$dir/in/ref.v"; \
	gatesyn ref --top alphorn_mrg $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
		--findings $$dir/in/findings.txt -o $$dir/in/ref.v $(EQUIVALENCE_RTL) > $$dir/ref.log 2>&1 \
		|| { tail -n 20 $$dir/ref.log; exit 1; }; \
	tclsh scripts/drop_output.tcl $(NETLIST_DIR)/$$stage.v $$dir/in/net.v scan_out || exit 1; \
	unknown=$$(grep -cE '^(x|undriven|full_case|parallel_case) ' $$dir/in/findings.txt); \
	scan=$$(grep -c '^ *SDFH' $$dir/in/net.v); \
	clocks="$(CLOCK_PORTS)"; \
	{ \
		echo "input_paths:"; \
		echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
		echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
		echo "verilog_design1_top: 'alphorn_mrg'"; \
		echo "verilog_design2_top: 'alphorn_mrg'"; \
		echo "liberty_files: [$$(printf "'%s', " $(CELL_LIBS) $(MACRO_LIBS) | sed 's/, $$//')]"; \
		echo "coarse_cells: true"; \
		echo "mode: replace"; \
		echo "clock: [$$(echo $$clocks | sed 's/ /, /g')]"; \
		[ $$(echo $$clocks | wc -w) -gt 1 ] && echo "control_rule: off"; \
		[ $$unknown -gt 0 ] && echo "golden_x: dont_care" || echo "golden_x: free"; \
		[ $$scan -gt 0 ] && echo "constants: {scan_en: 0, test_mode: 0}"; \
		echo "budget_wall_s: $(EQUIVALENCE_BUDGET_S)"; \
		echo "threads: 4"; \
		echo "report_json: report.json"; \
		echo "log_file: eqcheck.log"; \
	} > $$dir/job.yaml; \
	if [ -d $(FLOW_BUILD)/stages ]; then \
		cp -r $(FLOW_BUILD)/stages $$dir/in/stages && echo "hints: ['in/stages']" >> $$dir/job.yaml; \
		echo "equivalence: hints from synthesis in $(FLOW_BUILD)/stages"; \
	else \
		echo "equivalence: synthesis left no stages in $(FLOW_BUILD)/stages, so the checker searches without hints"; \
	fi; \
	echo "equivalence: $$stage netlist, $$scan scan flops held in functional mode, clocks $$clocks"; \
	[ $$unknown -gt 0 ] && echo "equivalence: the RTL leaves $$unknown values unknown (in/findings.txt), so the job takes them as don't care"; \
	echo "equivalence: eqcheck in $$dir, at most $(EQUIVALENCE_BUDGET_S) s"; \
	(cd $$dir && set -o pipefail && eqcheck --config job.yaml 2>&1 | tee eqcheck.out); \
	status=$$?; \
	echo "equivalence: exit $$status after $$((SECONDS - start)) s"; \
	case $$status in \
		0) echo "equivalence: PASS" ;; \
		1) echo "equivalence: FAIL, not equivalent" ;; \
		2) echo "equivalence: FAIL, no answer (a real fault can end so too)" ;; \
		*) echo "equivalence: FAIL, the checker refused the job or could not run" ;; \
	esac; \
	exit $$status

# The same with a deliberate change of the RTL, which must come out as not equivalent
run-equivalence-fault:
	@dir=$(CHECK_BUILD)/equivalence_fault; \
	rm -rf $$dir/rtl && mkdir -p $$dir/rtl && cp --parents $(RTL_FILES) $$dir/rtl/ || exit 1; \
	patch -s -p1 -d $$dir/rtl < tests/faults/equivalence_id.patch || exit 1; \
	bash scripts/expect_failure.sh $$dir/run.log '^equivalence: FAIL, not equivalent' \
		$(MAKE) --no-print-directory run-equivalence EQUIVALENCE_DIR=$$dir/check EQUIVALENCE_RTL="$(addprefix $$dir/rtl/,$(RTL_FILES))"

# Four-state simulation from reset of the RTL, with the kit's model of the clock gate
KIT_SEQ_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XPROP_RTL ?= $(RTL_FILES)
XPROP_LOG ?= $(CHECK_BUILD)/xprop.log
run-xprop:
	@mkdir -p $(dir $(XPROP_LOG)); \
	echo "xprop: four-state simulation of the RTL from reset (log in $(XPROP_LOG))"; \
	poppy sim --top xprop_tb --timescale 1ns/1ps --seed 1 -nospecify -v $(KIT_SEQ_MODEL) \
		models/fakeram_256x64.v models/sram_1r1w_128x64.v models/thermal_droop_sensor.v $(XPROP_RTL) \
		tests/xprop/xprop_tb.sv 2>&1 | tee $(XPROP_LOG); \
	status=$${PIPESTATUS[0]}; \
	[ $$status -eq 0 ] && grep -q '^xprop: PASS' $(XPROP_LOG)

# The same on a copy of the RTL with one reset removed, which must fail
run-xprop-fault:
	@dir=$(CHECK_BUILD)/xprop_fault; \
	rm -rf $$dir && mkdir -p $$dir/rtl && cp --parents $(RTL_FILES) $$dir/rtl/ || exit 1; \
	patch -s -p1 -d $$dir/rtl < tests/faults/xprop_relay_reset.patch || exit 1; \
	bash scripts/expect_failure.sh $$dir/run.log '^xprop: pix_s_valid is' \
		$(MAKE) --no-print-directory run-xprop XPROP_LOG=$$dir/xprop.log XPROP_RTL="$(addprefix $$dir/rtl/,$(RTL_FILES))"

# One unit synthesized alone at the core clock, register to register (UNIT=mrg_lane, UNIT_PARAMETERS=LANES=8)
UNIT ?= mrg_lane
UNIT_PARAMETERS ?=
.PHONY: unit-timing
unit-timing:
	@mkdir -p $(CHECK_BUILD)/unit/$(UNIT)
	gatesyn tools/unit_timing.tcl $(CHECK_BUILD)/unit/$(UNIT) $(UNIT) "$(UNIT_PARAMETERS)" $(RTL_FILES) > $(CHECK_BUILD)/unit/$(UNIT)/synth.log 2>&1 || { tail -n 20 $(CHECK_BUILD)/unit/$(UNIT)/synth.log; exit 1; }
	@grep -E 'FLOW-040|worst slack' $(CHECK_BUILD)/unit/$(UNIT)/synth.log
