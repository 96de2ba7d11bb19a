BUILD ?= build/mdd
RTL ?= $(if $(wildcard rtl/files.f),$(shell cat rtl/files.f),$(sort $(wildcard rtl/*.sv)))
PLACED_DEF = $(BUILD)/dplace.def
export BUILD

include tools/tools.mk

.PHONY: synth floorplan pdn scan place stitch dplace timing picture flow-place equiv early check-floorplan FORCE

# layout through placement

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
place: $(BUILD)/place.odb
stitch: $(BUILD)/stitch.odb
dplace: $(BUILD)/dplace.odb
timing: $(BUILD)/timing.rpt
picture: $(BUILD)/mdd.png
flow-place: dplace timing picture

# a stage is redone when the content of its inputs changes. Each stage keeps a list of their hashes,
# rewritten only when it differs, and the next stage hashes that list along with its own scripts.
define inputs
$(BUILD)/$(1).inputs: $(2) FORCE | $(BUILD)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(BUILD):
	mkdir -p $@

func_constraints = constraints/mdd_func.sdc constraints/mdd_common.sdc

$(eval $(call inputs,synth,$(RTL) tools/synth.tcl $(func_constraints)))
$(BUILD)/synth.v: $(BUILD)/synth.inputs
	$(call run-synthesis,$(BUILD),constraints/mdd_func.sdc,$(RTL))
	cat $(BUILD)/synth_counts.txt

layout_common = flow/common.tcl $(func_constraints)

$(eval $(call inputs,floorplan,$(BUILD)/synth.inputs $(layout_common) flow/floorplan.tcl flow/pin_order.txt))
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs $(BUILD)/synth.v
	$(call run-layout,flow/floorplan.tcl,$(BUILD)/floorplan.log)

$(eval $(call inputs,pdn,$(BUILD)/floorplan.inputs $(layout_common) flow/pdn.tcl))
$(BUILD)/pdn.odb: $(BUILD)/pdn.inputs $(BUILD)/floorplan.odb
	$(call run-layout,flow/pdn.tcl,$(BUILD)/pdn.log)

$(eval $(call inputs,scan,$(BUILD)/pdn.inputs $(layout_common) flow/scan.tcl))
$(BUILD)/scan.odb: $(BUILD)/scan.inputs $(BUILD)/pdn.odb
	$(call run-layout,flow/scan.tcl,$(BUILD)/scan.log)

$(eval $(call inputs,place,$(BUILD)/scan.inputs $(layout_common) flow/place.tcl))
$(BUILD)/place.odb: $(BUILD)/place.inputs $(BUILD)/scan.odb
	$(call run-layout,flow/place.tcl,$(BUILD)/place.log)

$(eval $(call inputs,stitch,$(BUILD)/place.inputs $(layout_common) flow/stitch.tcl))
$(BUILD)/stitch.odb: $(BUILD)/stitch.inputs $(BUILD)/place.odb
	$(call run-layout,flow/stitch.tcl,$(BUILD)/stitch.log)

$(eval $(call inputs,dplace,$(BUILD)/stitch.inputs $(layout_common) flow/dplace.tcl))
$(BUILD)/dplace.odb: $(BUILD)/dplace.inputs $(BUILD)/stitch.odb
	$(call run-layout,flow/dplace.tcl,$(BUILD)/dplace.log)

$(eval $(call inputs,timing,$(BUILD)/dplace.inputs $(layout_common) flow/timing.tcl))
$(BUILD)/timing.rpt: $(BUILD)/timing.inputs $(BUILD)/dplace.odb
	$(call run-layout,flow/timing.tcl,$(BUILD)/timing.log)
	head -4 $@

$(eval $(call inputs,picture,$(BUILD)/dplace.inputs flow/picture.tcl))
$(BUILD)/mdd.png: $(BUILD)/picture.inputs $(BUILD)/dplace.odb
	QT_QPA_PLATFORM=offscreen openroad -threads 8 -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1

# protocol models, outside CI (each under five minutes)

.PHONY: model bench ci

model:
	MODEL_OUT=$(realpath .)/build/model model/run_models.sh

# the testbench's runs on the RTL, as sign-off runs them
bench:
	signoff run signoff/mdd.toml --only lock,design,bench --out build/signoff/bench

# continuous integration: the sign-off's function checks, the flow through placement,
# equivalence, the early sign-off on the placed design and the floorplan check
ci:
	scripts/ci.sh

# checks on the placed design

equiv: $(BUILD)/dplace.odb
	$(call run-equivalence,$(RTL),$(BUILD)/dplace.v)

early: $(BUILD)/dplace.odb
	signoff run signoff/mdd.toml --early $(PLACED_DEF)

check-floorplan: $(BUILD)/dplace.odb
	openroad -threads 8 -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1 || { tail -20 $(BUILD)/check_floorplan.log; exit 1; }
	tail -3 $(BUILD)/check_floorplan.log

FORCE:

# clock trees, routing and GDS

.PHONY: cts route eco final gds flow-final

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/mdd.gds
flow-final: gds $(BUILD)/mdd_routed.png

layout_corners = $(layout_common) flow/corners.tcl

$(eval $(call inputs,cts,$(BUILD)/dplace.inputs $(layout_corners) flow/cts.tcl))
$(BUILD)/cts.odb: $(BUILD)/cts.inputs $(BUILD)/dplace.odb
	$(call run-layout,flow/cts.tcl,$(BUILD)/cts.log)

$(eval $(call inputs,route,$(BUILD)/cts.inputs $(layout_corners) flow/route.tcl))
$(BUILD)/route.odb: $(BUILD)/route.inputs $(BUILD)/cts.odb
	$(call run-layout,flow/route.tcl,$(BUILD)/route.log)

# timing repair on the extracted routed database, with incremental routing; a database over its
# margins passes unchanged
$(eval $(call inputs,eco,$(BUILD)/route.inputs $(layout_corners) flow/eco.tcl constraints/mdd_shift.sdc))
$(BUILD)/eco.odb: $(BUILD)/eco.inputs $(BUILD)/route.odb
	$(call run-layout,flow/eco.tcl,$(BUILD)/eco.log)
	grep -E '^(routed|no ECO|ECO)' $(BUILD)/eco.log

$(eval $(call inputs,final,$(BUILD)/eco.inputs $(layout_corners) flow/final.tcl))
$(BUILD)/final.odb: $(BUILD)/final.inputs $(BUILD)/eco.odb
	$(call run-layout,flow/final.tcl,$(BUILD)/final.log)
	head -6 $(BUILD)/final_timing.rpt

# GDS: the routed DEF merged with the kit's cell layouts. The SRAMs have no layout in the kit and
# stay empty cells, each with its LEF outline on the cell-boundary layer.
kit = $(FLOW_HOME)/platforms/asap7
kit_lefs = $(kit)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L,$(kit)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x28,$(kit)/lef/$(macro).lef)
kit_gds = $(foreach vt,R L,$(kit)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/mdd.gds: $(BUILD)/final.odb flow/gds_outlines.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(kit)/KLayout/asap7.lyt \
		--output $(BUILD)/klayout.lyt --lef-files $(kit_lefs) --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=mdd \
		-rd in_def=$(BUILD)/final.def -rd in_files="$(kit_gds)" -rd seal_file="" \
		-rd out_file=$(BUILD)/mdd_merged.gds -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	python3 flow/gds_outlines.py $(BUILD)/mdd_merged.gds $@ $(filter $(kit)/lef/fake%,$(kit_lefs)) >> $(BUILD)/gds.log 2>&1 || \
		{ tail -5 $(BUILD)/gds.log; exit 1; }
	tail -1 $(BUILD)/gds.log

$(eval $(call inputs,final_picture,$(BUILD)/final.inputs flow/final_picture.tcl))
$(BUILD)/mdd_routed.png: $(BUILD)/final_picture.inputs $(BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen openroad -threads 8 -exit flow/final_picture.tcl > $(BUILD)/final_picture.log 2>&1

# hand-off views: abstract, constraints of both modes as read with the tree built, a timing model
# for each corner (each in a session of its own), netlist, parasitics, GDS, the routed DEF and
# database, the pin order and the Gray-bus figures, listed in a manifest with the commit and run

.PHONY: views

RUN ?= unrecorded
view_corners = SS TT FF
view_files = $(addprefix $(BUILD)/views/,mdd.lef mdd_func.sdc mdd_shift.sdc $(foreach corner,$(view_corners),mdd_$(corner).lib) \
	mdd.v mdd.spef mdd.gds mdd.def mdd.odb pin_order.txt gray_buses.txt)
views: $(view_files) $(BUILD)/views/MANIFEST.txt

$(eval $(call inputs,views,$(BUILD)/final.inputs flow/common.tcl flow/views_constraints.tcl flow/views_timing.tcl constraints/mdd_shift.sdc))

$(BUILD)/views/mdd_func.sdc: $(BUILD)/views.inputs $(BUILD)/final.odb
	VIEW_MODE=func $(call run-layout,flow/views_constraints.tcl,$(BUILD)/views_func.log)

$(BUILD)/views/mdd.lef: $(BUILD)/views/mdd_func.sdc

$(BUILD)/views/mdd_shift.sdc: $(BUILD)/views.inputs $(BUILD)/final.odb
	VIEW_MODE=shift $(call run-layout,flow/views_constraints.tcl,$(BUILD)/views_shift.log)

$(BUILD)/views/mdd_%.lib: $(BUILD)/views.inputs $(BUILD)/final.odb
	VIEW_CORNER=$* $(call run-layout,flow/views_timing.tcl,$(BUILD)/views_$*.log)

$(BUILD)/views/mdd.v: $(BUILD)/final.odb
	mkdir -p $(@D) && cp $(BUILD)/final.v $@

$(BUILD)/views/mdd.spef: $(BUILD)/final.odb
	mkdir -p $(@D) && cp $(BUILD)/final.spef $@

$(BUILD)/views/mdd.gds: $(BUILD)/mdd.gds
	mkdir -p $(@D) && cp $< $@

$(BUILD)/views/mdd.def: $(BUILD)/final.odb
	mkdir -p $(@D) && cp $(BUILD)/final.def $@

$(BUILD)/views/mdd.odb: $(BUILD)/final.odb
	mkdir -p $(@D) && cp $< $@

$(BUILD)/views/pin_order.txt: flow/pin_order.txt
	mkdir -p $(@D) && cp $< $@

$(BUILD)/views/gray_buses.txt: $(BUILD)/gray_buses.txt
	mkdir -p $(@D) && cp $< $@

# rewritten at every call, since the commit and run may change without the files
$(BUILD)/views/MANIFEST.txt: $(view_files) FORCE
	scripts/write_manifest $(@D) $(RUN)

# each view read where it will be used: the abstract and the SS model at a top level against flat
# timing, both constraint files on the routed netlist, and the GDS against the DEF. It is no part of
# the own checks.
.PHONY: read-views
read-views: views
	scripts/read_views $(BUILD)

# own checks of what sign-off does not measure

.PHONY: scan-shift xprop latency sim-rtl sim-netlist

scan-shift:
	scripts/scan_shift_sim $(BUILD)

xprop:
	scripts/xprop_sim

latency:
	scripts/latency_sim

# one simulator run for the scripts above, which read its log
sim-rtl:
	$(call run-simulation,$(SIM_FILES),$(SIM_TOP),$(SIM_SEED),$(SIM_LOG))

sim-netlist:
	$(call run-netlist-simulation,$(SIM_FILES),$(SIM_TOP),$(SIM_SEED),$(SIM_LOG))

# own checks of the routed design: clock trees, Gray pointer buses, the remaining targets and the
# pins against the neighbors' order

.PHONY: clock-trees gray-buses targets pins

BENCH_LOGS ?= build/signoff/mdd/bench
own_check_lines = grep -E '^(pass|FAIL|Error|clock trees|gray buses)' $(1)

clock-trees:
	scripts/check_clock_trees $(BUILD) > $(BUILD)/clock_trees.log 2>&1; status=$$?; \
		$(call own_check_lines,$(BUILD)/clock_trees.log); exit $$status

# the Gray-bus check runs once for each routed design. It writes the figures that the views carry
# only when it has measured every bus, and gray-buses judges its log.
$(BUILD)/gray_buses.txt: $(BUILD)/final.odb scripts/check_gray_buses scripts/load_final.tcl $(func_constraints)
	scripts/check_gray_buses $(BUILD) > $(BUILD)/gray_buses.log 2>&1; \
		test -s $@ || { $(call own_check_lines,$(BUILD)/gray_buses.log); exit 1; }

gray-buses: $(BUILD)/gray_buses.txt
	@$(call own_check_lines,$(BUILD)/gray_buses.log); grep -q '^gray buses: all met$$' $(BUILD)/gray_buses.log

targets:
	scripts/check_targets $(BUILD) $(BENCH_LOGS)

pins:
	scripts/check_pins $(BUILD)

# the whole sign-off: every stage from a clean checkout to GDS, the sign-off command on the routed
# design, then the own checks; the first failure is kept as the result

.PHONY: own-checks signoff

own-checks: scan-shift xprop latency clock-trees gray-buses targets pins

# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff: flow-final views
	signoff run signoff/mdd.toml $(SIGNOFF_FLAGS) --out build/signoff/mdd; status=$$?; \
		$(MAKE) -k own-checks BENCH_LOGS=build/signoff/mdd/bench || status=1; exit $$status
