# Layout flow of alphorn_mrg, synthesis to GDS
#
# Each stage runs when the content of its inputs changes: a digest of them is rewritten only
# then, and the stage's outputs depend on the digest.

include tools/tools.mk

FLOW_BUILD ?= build/flow
export FLOW_BUILD
PYTHON ?= $(PYTHON_EXE)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
VIEW_LIBS := views/sram_1r1w_128x64_tt.lib views/thermal_droop_sensor_ss.lib views/thermal_droop_sensor_tt.lib \
	views/thermal_droop_sensor_ff.lib
VIEW_LEFS := views/sram_1r1w_128x64.lef views/thermal_droop_sensor.lef
CONSTRAINTS := constraints/flow.sdc constraints/func.sdc
# Files that every layout stage sources: the shared settings, the threshold procedures and the
# layout tool's hook file
LAYOUT_COMMON := flow/setup.tcl flow/vt.tcl $(LAYOUT_HOOKS)

.PHONY: handoff flow-views flow-synth flow-floorplan flow-pdn flow-place flow-cts flow-grt flow-route flow-final flow-image flow-checks flow-check-cases FORCE
FORCE:

define digest
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# Views: LEF and Liberty are committed; the GDS abstracts and fresh copies for comparison are built
$(FLOW_BUILD)/views.digest: views/generate_views.py FORCE
	$(digest)
$(FLOW_BUILD)/views/sram_1r1w_128x64.gds: $(FLOW_BUILD)/views.digest
	$(PYTHON) views/generate_views.py --views $(FLOW_BUILD)/views --gds $(FLOW_BUILD)/views
flow-views: $(FLOW_BUILD)/views/sram_1r1w_128x64.gds

# Synthesis
$(FLOW_BUILD)/synth.digest: $(RTL_FILES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS) $(VIEW_LIBS) $(VIEW_LEFS) FORCE
	$(digest)
$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.digest
	$(SYNTHESIS) $(FLOW_BUILD) $(SLVT_LEAK_PRICE) $(RTL_FILES) > $(FLOW_BUILD)/synth.log 2>&1
flow-synth: $(FLOW_BUILD)/synth.v

# Floorplan, power grid and placement
$(FLOW_BUILD)/1_floorplan.digest: $(FLOW_BUILD)/synth.v $(LAYOUT_COMMON) flow/floorplan.tcl flow/scan.tcl $(CONSTRAINTS) $(VIEW_LIBS) $(VIEW_LEFS) FORCE
	$(digest)
$(FLOW_BUILD)/1_floorplan.def: $(FLOW_BUILD)/1_floorplan.digest
	$(LAYOUT) flow/floorplan.tcl > $(FLOW_BUILD)/1_floorplan.log 2>&1
flow-floorplan: $(FLOW_BUILD)/1_floorplan.def

$(FLOW_BUILD)/2_pdn.digest: $(FLOW_BUILD)/1_floorplan.def $(LAYOUT_COMMON) flow/pdn.tcl $(CONSTRAINTS) $(VIEW_LIBS) FORCE
	$(digest)
$(FLOW_BUILD)/2_pdn.def: $(FLOW_BUILD)/2_pdn.digest
	$(LAYOUT) flow/pdn.tcl > $(FLOW_BUILD)/2_pdn.log 2>&1
flow-pdn: $(FLOW_BUILD)/2_pdn.def

$(FLOW_BUILD)/3_place.digest: $(FLOW_BUILD)/2_pdn.def $(LAYOUT_COMMON) flow/place.tcl flow/scan.tcl $(CONSTRAINTS) $(VIEW_LIBS) FORCE
	$(digest)
$(FLOW_BUILD)/3_place.def: $(FLOW_BUILD)/3_place.digest
	$(LAYOUT) flow/place.tcl > $(FLOW_BUILD)/3_place.log 2>&1
flow-place: $(FLOW_BUILD)/3_place.def

$(FLOW_BUILD)/4_cts.digest: $(FLOW_BUILD)/3_place.def $(LAYOUT_COMMON) flow/cts.tcl flow/clocks.tcl flow/report.tcl $(CONSTRAINTS) $(VIEW_LIBS) FORCE
	$(digest)
$(FLOW_BUILD)/4_cts.def: $(FLOW_BUILD)/4_cts.digest
	$(LAYOUT) flow/cts.tcl > $(FLOW_BUILD)/4_cts.log 2>&1
flow-cts: $(FLOW_BUILD)/4_cts.def

$(FLOW_BUILD)/5_grt.digest: $(FLOW_BUILD)/4_cts.def $(LAYOUT_COMMON) flow/grt.tcl flow/report.tcl $(CONSTRAINTS) $(VIEW_LIBS) FORCE
	$(digest)
$(FLOW_BUILD)/5_grt.def: $(FLOW_BUILD)/5_grt.digest
	$(LAYOUT) flow/grt.tcl > $(FLOW_BUILD)/5_grt.log 2>&1
flow-grt: $(FLOW_BUILD)/5_grt.def

$(FLOW_BUILD)/5_route.digest: $(FLOW_BUILD)/5_grt.def $(LAYOUT_COMMON) flow/route.tcl flow/clocks.tcl flow/report.tcl $(CONSTRAINTS) $(VIEW_LIBS) FORCE
	$(digest)
$(FLOW_BUILD)/5_route.def: $(FLOW_BUILD)/5_route.digest
	$(LAYOUT) flow/route.tcl > $(FLOW_BUILD)/5_route.log 2>&1
flow-route: $(FLOW_BUILD)/5_route.def

$(FLOW_BUILD)/6_final.digest: $(FLOW_BUILD)/5_route.def $(LAYOUT_COMMON) flow/finish.tcl FORCE
	$(digest)
$(FLOW_BUILD)/6_final.def: $(FLOW_BUILD)/6_final.digest
	$(LAYOUT) flow/finish.tcl > $(FLOW_BUILD)/6_final.log 2>&1

# GDS of the finished block, with the cells' layouts and the memories' and sensor's abstracts
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.def flow/merge_gds.py $(FLOW_BUILD)/views/sram_1r1w_128x64.gds
	$(PYTHON) flow/merge_gds.py $< $@ --lefs $(VIEW_LEFS) \
		--macros $(FLOW_BUILD)/views/sram_1r1w_128x64.gds $(FLOW_BUILD)/views/thermal_droop_sensor.gds
flow-final: $(FLOW_BUILD)/6_final.gds

# Hand-off views: GDS, netlists, abstract, parasitics, constraints and a timing model per corner.
# The models come from the functional constraints without the port drivers, which would
# otherwise be counted into every arc.
HANDOFF = $(FLOW_BUILD)/handoff
$(HANDOFF)/views.sdc: constraints/func.sdc
	@mkdir -p $(HANDOFF)
	sed '/set_driving_cell/d' $< > $@
$(HANDOFF)/alphorn_mrg.spef: $(FLOW_BUILD)/6_final.def flow/extract.tcl
	@mkdir -p $(HANDOFF)
	$(LAYOUT) flow/extract.tcl > $(HANDOFF)/extract.log 2>&1
$(HANDOFF)/alphorn_mrg_%.lib: $(HANDOFF)/alphorn_mrg.spef $(HANDOFF)/views.sdc flow/handoff.tcl
	HANDOFF_CORNER=$(shell echo $* | tr a-z A-Z) $(LAYOUT) flow/handoff.tcl > $(HANDOFF)/handoff_$*.log 2>&1
handoff: $(FLOW_BUILD)/6_final.gds $(HANDOFF)/alphorn_mrg_tt.lib $(HANDOFF)/alphorn_mrg_ss.lib $(HANDOFF)/alphorn_mrg_ff.lib
	cp $(FLOW_BUILD)/6_final.gds $(HANDOFF)/alphorn_mrg.gds
	cp constraints/func.sdc $(HANDOFF)/alphorn_mrg_func.sdc
	cp constraints/shift.sdc $(HANDOFF)/alphorn_mrg_shift.sdc
	cp views/thermal_droop_sensor.lef views/thermal_droop_sensor_*.lib models/thermal_droop_sensor_stub.v \
		$(FLOW_BUILD)/views/thermal_droop_sensor.gds $(HANDOFF)/
	@ls -l $(HANDOFF)

# Picture of a stage, and the README's small copy of the latest one
IMAGE_STAGE ?= $(shell bash scripts/latest_stage.sh $(FLOW_BUILD) def 2>/dev/null || echo 3_place)
$(FLOW_BUILD)/%.png: $(FLOW_BUILD)/%.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl > $(FLOW_BUILD)/$*_image.log 2>&1
flow-image: $(FLOW_BUILD)/$(IMAGE_STAGE).png
	convert $< -resize 640x -colors 128 -strip doc/images/layout.png
	@echo "doc/images/layout.png drawn from $(IMAGE_STAGE), $$(stat -c %s doc/images/layout.png) bytes"

# The project's own checks of the placed block
flow-checks: $(FLOW_BUILD)/3_place.def $(FLOW_BUILD)/4_cts.def
	CHECK_DEF=$(FLOW_BUILD)/3_place.def CHECK_NETLIST=$(FLOW_BUILD)/synth.v \
		openroad -exit -no_splash scripts/check_floorplan.tcl
	# Synthesis and placement may lean on SLVT, since the tree stage caps its share (flow/vt.tcl):
	# report theirs, and hold the layout from the tree stage on to the limit
	tclsh scripts/slvt_share.tcl $(FLOW_BUILD)/synth.v 100
	tclsh scripts/slvt_share.tcl $(FLOW_BUILD)/3_place.def 100
	tclsh scripts/slvt_share.tcl $(FLOW_BUILD)/4_cts.def
	tclsh scripts/slvt_share.tcl $(FLOW_BUILD)/$$(bash scripts/latest_stage.sh $(FLOW_BUILD) def).def

# The same checks on their failing cases, which must fail
flow-check-cases:
	! CHECK_DEF=tests/cases/flow/floorplan_bad.def CHECK_NETLIST=tests/cases/flow/floorplan_bad.v \
		openroad -exit -no_splash scripts/check_floorplan.tcl
	! tclsh scripts/slvt_share.tcl tests/cases/flow/slvt_bad.v
	! python3 scripts/check_sensor_ir.py tests/cases/ir
