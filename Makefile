# Alphorn-MRG build: simulation, layout flow, own checks and sign-off

SHELL := /bin/bash
CONFIG := signoff/alphorn_mrg.toml
FLOW_BUILD ?= build/flow

.PHONY: all ci bench mutants model early checks signoff tools-check clean help
all: flow-place

include flow/flow.mk

help:
	@echo "make bench      sign-off's lock, design and bench checks (Verilator)"
	@echo "make flow-place synthesis, floorplan, power grid and placement in $(FLOW_BUILD)"
	@echo "make early      sign-off's early checks on the placed DEF"
	@echo "make checks     own floorplan and threshold-voltage checks, and their failing cases"
	@echo "make model      the Murphi protocol models (not in CI)"
	@echo "make ci         everything that CI runs"
	@echo "make signoff    the block to GDS, the whole sign-off run and the own checks"
	@echo "make handoff    GDS, netlists, abstract, parasitics, constraints and timing models"

# Tools the project needs
tools-check:
	@for tool in signoff verilator yosys openroad klayout; do command -v $$tool >/dev/null || { echo "missing: $$tool"; exit 1; }; done
	@$(MAKE) -s tools-check-flow

# Function: lock, design and bench, then mutants
bench:
	signoff run $(CONFIG) --only lock,design,bench

mutants:
	signoff run $(CONFIG) --only mutants

model:
	$(MAKE) -C model

# Early checks of the placed block's constraints and taps
early: $(FLOW_BUILD)/3_place.def
	signoff run $(CONFIG) --early $(FLOW_BUILD)/3_place.def

checks: flow-checks flow-check-cases

ci:
	bash scripts/ci_steps.sh

signoff:
	bash scripts/signoff_steps.sh

clean:
	rm -rf $(FLOW_BUILD)

.PHONY: sensor-ir equivalence equivalence-fault xprop xprop-fault scan-shift scan-shift-fault clock-insertion clock-insertion-routed clock-insertion-ss clock-insertion-ff clock-insertion-fault flow-gate flow-gate-fault flow-gate-figures-fault check-cases
equivalence: run-equivalence
equivalence-fault: run-equivalence-fault
xprop: run-xprop
xprop-fault: run-xprop-fault
scan-shift: check-netlist ; bash scripts/scan_shift.sh $(NETLIST_DIR) $(FLOW_BUILD) $(CHECK_BUILD)/scan
scan-shift-fault: ; $(MAKE) --no-print-directory check-netlist NETLIST_DIR=$(CHECK_BUILD)/scan_fault/netlist NETLIST_EDIT=tests/faults/scan_chain_bypass.tcl && bash scripts/expect_failure.sh $(CHECK_BUILD)/scan_fault/run.log 'chain  5: FAIL' bash scripts/scan_shift.sh $(CHECK_BUILD)/scan_fault/netlist $(FLOW_BUILD) $(CHECK_BUILD)/scan_fault
clock-insertion: clock-insertion-ss clock-insertion-ff
clock-insertion-ss clock-insertion-ff: ; CHECK_DEF=$(FLOW_BUILD)/4_cts.def CHECK_CORNER=$(subst clock-insertion-,,$@) openroad -exit -no_splash -threads 4 scripts/check_clock_insertion.tcl
clock-insertion-routed: $(FLOW_BUILD)/handoff/alphorn_mrg.spef
	for corner in ss ff; do CHECK_DEF=$(FLOW_BUILD)/6_final.def CHECK_SPEF=$< CHECK_CORNER=$$corner openroad -exit -no_splash -threads 4 scripts/check_clock_insertion.tcl || exit 1; done
clock-insertion-fault: ; bash scripts/expect_failure.sh $(CHECK_BUILD)/clock_insertion_fault.log 'FAIL SS clk minus axi_clk' env CHECK_EDIT=tests/faults/clock_insertion_axi_delay.tcl CHECK_DEF=$(FLOW_BUILD)/4_cts.def CHECK_CORNER=ss openroad -exit -no_splash -threads 4 scripts/check_clock_insertion.tcl
sensor-ir: ; python3 scripts/check_sensor_ir.py build/signoff/alphorn_mrg/ir
flow-gate: ; bash scripts/flow_gate.sh
flow-gate-figures-fault: ; bash scripts/expect_failure.sh $(CHECK_BUILD)/flow_gate_figures_fault.log 'where its pending row lists 999|more than 5.0 ps worse than the -0.1 ps' env GATE_REPORT=$(CHECK_BUILD)/flow_gate/report.log GATE_PENDING=tests/cases/flow_gate/pending_figures GATE_OUT=$(CHECK_BUILD)/flow_gate_figures_fault bash scripts/flow_gate.sh
flow-gate-fault: ; bash scripts/expect_failure.sh $(CHECK_BUILD)/flow_gate_fault.log 'FAIL flow:macros' env GATE_EDIT=tests/faults/flow_gate_macro.tcl GATE_PENDING=tests/cases/flow_gate/pending GATE_OUT=$(CHECK_BUILD)/flow_gate_fault bash scripts/flow_gate.sh
check-cases: equivalence-fault xprop-fault scan-shift-fault clock-insertion-fault flow-gate-fault flow-gate-figures-fault
