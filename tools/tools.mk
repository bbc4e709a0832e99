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
