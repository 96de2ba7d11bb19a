BUILD ?= build/mdd
RTL ?= $(if $(wildcard rtl/files.f),$(shell cat rtl/files.f),$(sort $(wildcard rtl/*.sv)))
PLACED_DEF = $(BUILD)/dplace.def
SIGNOFF_CONFIG ?= signoff/mdd.toml

# the speed grade's functional constraints, the threshold flavors that layout repair may use and the
# scan order (by location at stitching, or by clock leaf once the tree is built);
# the defaults are the 1.125 GHz grade's
FUNC_SDC ?= constraints/mdd_func.sdc
CELL_VTS ?= RVT LVT
SCAN_ORDER ?= location
# DIR_RAM_STRAPS=1 adds supply straps around the template directory SRAM (flow/pdn.tcl)
DIR_RAM_STRAPS ?=
export BUILD FUNC_SDC CELL_VTS SCAN_ORDER DIR_RAM_STRAPS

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

func_constraints = $(FUNC_SDC) constraints/mdd_common.sdc

$(eval $(call inputs,synth,$(RTL) tools/synth.tcl $(func_constraints)))
$(BUILD)/synth.v: $(BUILD)/synth.inputs
	$(call run-synthesis,$(BUILD),$(FUNC_SDC),$(RTL))
	cat $(BUILD)/synth_counts.txt

layout_common = flow/common.tcl $(func_constraints)

$(eval $(call inputs,floorplan,$(BUILD)/synth.inputs $(layout_common) flow/floorplan.tcl flow/pin_order.txt))
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs $(BUILD)/synth.v
	$(call run-layout,flow/floorplan.tcl,$(BUILD)/floorplan.log)

# the grid's make variables count among its inputs, like its script
$(BUILD)/pdn.vars: FORCE | $(BUILD)
	@echo "DIR_RAM_STRAPS=$(DIR_RAM_STRAPS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call inputs,pdn,$(BUILD)/floorplan.inputs $(layout_common) flow/pdn.tcl $(BUILD)/pdn.vars))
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

# The bench's asynchronous clocks: every run of each release's bench at clock seeds 1 to BENCH_SEEDS
# and at its own seed, at the release's core period; the phase check seen failing on a ring clock
# of exactly 10 ns at 800 ps; the three counter-clear mutants against the clear sweep at both periods;
# the start states (below).
.PHONY: bench-clocks bench-seeds-1.0 bench-seeds-1.1 bench-seeds-1.2 bench-phase-probe bench-sweep-mutants
BENCH_SEEDS ?= 20

bench-clocks: bench-seeds-1.0 bench-seeds-1.1 bench-seeds-1.2 bench-seeds-1.3 bench-phase-probe bench-sweep-mutants bench-start-states

bench-seeds-1.0:
	scripts/bench_clocks seeds design.json 0.88889 1 $(BENCH_SEEDS)

bench-seeds-1.1: eco-src
	scripts/bench_clocks seeds eco/design.json 0.88889 1 $(BENCH_SEEDS)

bench-seeds-1.2: grade-src
	scripts/bench_clocks seeds grade_1250/design.json 0.8 1 $(BENCH_SEEDS)

bench-phase-probe: grade-src
	scripts/bench_clocks phase-probe grade_1250/design.json

bench-sweep-mutants: grade-src
	scripts/bench_clocks sweep-mutants grade_1250/design.json

# every run at clock seeds 1 to BENCH_SEEDS with the design's random start state drawn from the
# same seed, one target for each configuration; each is also one of its release's own checks
.PHONY: bench-start-states bench-start-states-1.0 bench-start-states-1.1 bench-start-states-1.2
bench-start-states: bench-start-states-1.0 bench-start-states-1.1 bench-start-states-1.2 bench-start-states-1.3

bench-start-states-1.0:
	scripts/bench_clocks start-states design.json 0.88889 1 $(BENCH_SEEDS)

bench-start-states-1.1: eco-src
	scripts/bench_clocks start-states eco/design.json 0.88889 1 $(BENCH_SEEDS)

bench-start-states-1.2: grade-src
	scripts/bench_clocks start-states grade_1250/design.json 0.8 1 $(BENCH_SEEDS)

# continuous integration: the sign-off's function checks, the flow through placement,
# equivalence, the early sign-off on the placed design and the floorplan check
ci:
	scripts/ci.sh

# checks on the placed design

equiv: $(BUILD)/dplace.odb
	$(call run-equivalence,$(RTL),$(BUILD)/dplace.v)

early: $(BUILD)/dplace.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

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

$(eval $(call inputs,cts,$(BUILD)/dplace.inputs $(layout_corners) flow/cts.tcl flow/scan_leaves.tcl))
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
cell_flavors = $(patsubst %VT,%,$(CELL_VTS))
kit_lefs = $(kit)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(cell_flavors),$(kit)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x28,$(kit)/lef/$(macro).lef)
kit_gds = $(foreach vt,$(cell_flavors),$(kit)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define write-gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(kit)/KLayout/asap7.lyt \
		--output $(1)/klayout.lyt --lef-files $(kit_lefs) --reference-dir $(1)
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=mdd \
		-rd in_def=$(1)/final.def -rd in_files="$(kit_gds)" -rd seal_file="" \
		-rd out_file=$(1)/mdd_merged.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
	python3 flow/gds_outlines.py $(1)/mdd_merged.gds $@ $(filter $(kit)/lef/fake%,$(kit_lefs)) >> $(1)/gds.log 2>&1 || \
		{ tail -5 $(1)/gds.log; exit 1; }
	tail -1 $(1)/gds.log
endef

$(BUILD)/mdd.gds: $(BUILD)/final.odb flow/gds_outlines.py
	$(call write-gds,$(BUILD))

$(eval $(call inputs,final_picture,$(BUILD)/final.inputs flow/final_picture.tcl))
$(BUILD)/mdd_routed.png: $(BUILD)/final_picture.inputs $(BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen openroad -threads 8 -exit flow/final_picture.tcl > $(BUILD)/final_picture.log 2>&1

# hand-off views: abstract, constraints of both modes as read with the tree built, a timing model
# for each corner (each in a session of its own), netlist, parasitics, GDS, the routed DEF and
# database, the pin order and the Gray-bus figures, listed in a manifest with the commit and run

.PHONY: views views-1.0

RUN ?= unrecorded
view_corners = SS TT FF
view_names = mdd.lef mdd_func.sdc mdd_shift.sdc $(foreach corner,$(view_corners),mdd_$(corner).lib) \
	mdd.v mdd.spef mdd.gds mdd.def mdd.odb pin_order.txt gray_buses.txt

# the rules of one hand-off set: $(1) the build folder, $(2) the release it holds
define view-rules
$(1)/views/mdd_func.sdc: $(1)/views.inputs $(1)/final.odb
	BUILD=$(1) VIEW_MODE=func $$(call run-layout,flow/views_constraints.tcl,$(1)/views_func.log)

$(1)/views/mdd.lef: $(1)/views/mdd_func.sdc

$(1)/views/mdd_shift.sdc: $(1)/views.inputs $(1)/final.odb
	BUILD=$(1) VIEW_MODE=shift $$(call run-layout,flow/views_constraints.tcl,$(1)/views_shift.log)

$(1)/views/mdd_%.lib: $(1)/views.inputs $(1)/final.odb
	BUILD=$(1) VIEW_CORNER=$$* $$(call run-layout,flow/views_timing.tcl,$(1)/views_$$*.log)

$(1)/views/mdd.v: $(1)/final.odb
	mkdir -p $$(@D) && cp $(1)/final.v $$@

$(1)/views/mdd.spef: $(1)/final.odb
	mkdir -p $$(@D) && cp $(1)/final.spef $$@

$(1)/views/mdd.gds: $(1)/mdd.gds
	mkdir -p $$(@D) && cp $$< $$@

$(1)/views/mdd.def: $(1)/final.odb
	mkdir -p $$(@D) && cp $(1)/final.def $$@

$(1)/views/mdd.odb: $(1)/final.odb
	mkdir -p $$(@D) && cp $$< $$@

$(1)/views/pin_order.txt: flow/pin_order.txt
	mkdir -p $$(@D) && cp $$< $$@

$(1)/views/gray_buses.txt: $(1)/gray_buses.txt
	mkdir -p $$(@D) && cp $$< $$@

# rewritten at every call, since the commit and run may change without the files
$(1)/views/MANIFEST.txt: $(addprefix $(1)/views/,$(view_names)) FORCE
	scripts/write_manifest $$(@D) $$(RUN) "$(2)"
endef

# release 1.0's set, or the set of the layout in BUILD as RELEASE names it; `make views` writes
# release 1.1's, from the ECO's database
RELEASE ?= 1.0
.PHONY: build-views
build-views: $(addprefix $(BUILD)/views/,$(view_names)) $(BUILD)/views/MANIFEST.txt
views-1.0: build-views

$(eval $(call inputs,views,$(BUILD)/final.inputs flow/common.tcl flow/views_constraints.tcl flow/views_timing.tcl constraints/mdd_shift.sdc))
$(eval $(call view-rules,$(BUILD),$(RELEASE)))

# each view read where it will be used: the abstract and each corner's model at a top level against
# flat timing at that corner, both constraint files on the routed netlist, and the GDS against the
# DEF. `make read-views` reads release 1.1's set and read-views-1.0 release 1.0's.
.PHONY: read-views read-views-1.0
read-views-1.0: views-1.0
	scripts/read_views $(BUILD)

# own checks of what sign-off does not measure

.PHONY: scan-shift xprop latency sim-rtl sim-netlist sim-netlist-build sim-netlist-model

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

# a netlist's compiled model, and one run of it
sim-netlist-build:
	$(call run-netlist-build,$(SIM_FILES),$(SIM_TOP),$(SIM_DIR))

# the plusargs and the log reach the recipe by the environment, since a comma in them would split
# the call
sim-netlist-model:
	$(call run-netlist-model,$(SIM_DIR)/V$(SIM_TOP),$$SIM_ARGS,$(SIM_SEED),"$$SIM_LOG")

# own checks of the routed design: clock trees, Gray pointer buses, the remaining targets and the
# pins against the neighbors' order

.PHONY: clock-trees gray-buses targets pins-1.0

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

pins-1.0:
	scripts/check_pins $(BUILD)

# the whole sign-off: every stage from a clean checkout to GDS, the sign-off command on the routed
# design, then the own checks; the first failure is kept as the result

.PHONY: own-checks signoff

own-checks: scan-shift xprop latency clock-trees gray-buses targets pins-1.0 bench-start-states-1.0 faults-1.0

# the merge and header-stage cases at the block's ports, on each release's sources
.PHONY: faults-1.0 faults-1.1 faults-1.2
faults-1.0:
	scripts/fault_sims rtl

faults-1.1: eco-src
	scripts/fault_sims $(ECO_SRC)/rtl

faults-1.2: grade-src
	scripts/fault_sims $(GRADE_SRC)/rtl

# every release: release 1.0's database, the ECO on it, the 1.25 GHz grade and the power-recovered
# part, each signed off and given the own checks, and for 1.1 to 1.3 the read-back of their hand-off
# views. The layouts of the ECO, the grade and release 1.3 are built one after the other beside
# release 1.0's sign-off (the ECO reads only its routed database); the four sign-off runs follow one
# another. SIGNOFF_FLAGS=--record renews runs/signoff.csv; ECO_SIGNOFF_FLAGS, GRADE_SIGNOFF_FLAGS and
# LP_SIGNOFF_FLAGS apply to release 1.1, 1.2 or 1.3 alone (--release for a release run).
.PHONY: signoff-1.0 signoff-1.1 eco-layout
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
signoff:
	$(MAKE) flow-final views-1.0 eco-src grade-src lp-src
	mkdir -p $(ECO_BUILD) $(GRADE_BUILD) $(LP_BUILD); \
	{ $(MAKE) eco-layout > $(ECO_BUILD)/layout.log 2>&1; eco=$$?; \
		$(MAKE) grade-flow grade-views > $(GRADE_BUILD)/layout.log 2>&1; grade=$$?; \
		$(MAKE) lp-flow lp-views > $(LP_BUILD)/layout.log 2>&1 && exit $$((eco + grade)); } & layouts=$$!; \
		$(MAKE) signoff-1.0; status=$$?; \
		wait $$layouts || { tail -30 $(ECO_BUILD)/layout.log $(GRADE_BUILD)/layout.log $(LP_BUILD)/layout.log; status=1; }; \
		$(MAKE) signoff-1.1 || status=1; \
		$(MAKE) signoff-1.2 || status=1; \
		$(MAKE) signoff-1.3 || status=1; exit $$status

eco-layout: eco-src eco-gds views eco-removed

signoff-1.0: flow-final views-1.0
	signoff run signoff/mdd.toml $(SIGNOFF_FLAGS) --out build/signoff/mdd; status=$$?; \
		$(MAKE) -k own-checks BENCH_LOGS=build/signoff/mdd/bench || status=1; exit $$status

signoff-1.1: eco-layout
	signoff run signoff/mdd_eco.toml $(ECO_SIGNOFF_FLAGS) --out build/signoff/mdd_eco; status=$$?; \
		$(MAKE) -k eco-own-checks read-views || status=1; exit $$status

# release 1.1: a functional ECO on release 1.0's routed database. The RTL and bench changes are
# patches (eco/rtl.patch, eco/tb.patch) applied to copies of rtl/ and tb/ in the ECO's build folder;
# a patch that no longer applies exactly stops the build.

ECO_BUILD = build/mdd_eco
ECO_SRC = $(ECO_BUILD)/src
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))

.PHONY: eco-src eco-synth eco-change eco-final eco-gds

eco-src: $(ECO_BUILD)/rtl.done $(ECO_BUILD)/tb.done
eco-synth: $(ECO_BUILD)/synth.v
eco-change: $(ECO_BUILD)/eco.odb
eco-final: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/mdd.gds $(ECO_BUILD)/mdd_routed.png

$(ECO_BUILD):
	mkdir -p $@

define eco_inputs
$(ECO_BUILD)/$(1).inputs: $(2) FORCE | $(ECO_BUILD)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(1) folder, rtl or tb; $(2) build folder, whose src/ takes the patched copy
define apply-patch
rm -rf $(2)/src/$(1) && mkdir -p $(2)/src && cp -r $(1) $(2)/src/
patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(2)/src < eco/$(1).patch
touch $(2)/$(1).done
endef

$(eval $(call eco_inputs,rtl,$(RTL) rtl/files.f eco/rtl.patch))
$(ECO_BUILD)/rtl.done: $(ECO_BUILD)/rtl.inputs
	$(call apply-patch,rtl,$(ECO_BUILD))

$(eval $(call eco_inputs,tb,$(sort $(wildcard tb/*.sv tb/models/*.v)) eco/tb.patch))
$(ECO_BUILD)/tb.done: $(ECO_BUILD)/tb.inputs
	$(call apply-patch,tb,$(ECO_BUILD))

$(eval $(call eco_inputs,synth,$(ECO_BUILD)/rtl.inputs tools/synth.tcl $(func_constraints)))
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.inputs $(ECO_BUILD)/rtl.done
	$(call run-synthesis,$(ECO_BUILD),constraints/mdd_func.sdc,$(ECO_RTL))
	cat $(ECO_BUILD)/synth_counts.txt

# the fan-in cones of the changed registers in the patched netlist
$(ECO_BUILD)/eco_cones.tcl: $(ECO_BUILD)/synth.v flow/eco_cones.py eco/changed_registers.txt
	echo $(filter-out $(kit)/lef/asap7_tech%,$(kit_lefs)) > $(ECO_BUILD)/lefs.txt
	echo $(filter-out %SEQ_RVT_SS_nldm_220123.lib %SEQ_LVT_SS_nldm_220123.lib $(kit_lib)/fake%,$(slow_libs)) > $(ECO_BUILD)/libs.txt
	python3 flow/eco_cones.py $< eco/changed_registers.txt $(ECO_BUILD)/lefs.txt $(ECO_BUILD)/libs.txt $@

# the functional change on release 1.0's routed database (BUILD), with its own timing repair, which
# keeps every start cell, then the final database, GDS and picture with the scripts of release 1.0
ECO_LAYOUT = BUILD=$(ECO_BUILD) ECO_START=$(BUILD)

$(eval $(call eco_inputs,eco,$(ECO_BUILD)/synth.inputs $(layout_corners) constraints/mdd_shift.sdc flow/eco_function.tcl flow/eco_cones.py eco/changed_registers.txt))
$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.inputs $(ECO_BUILD)/eco_cones.tcl $(BUILD)/final.odb
	$(ECO_LAYOUT) $(call run-layout,flow/eco_function.tcl,$(ECO_BUILD)/eco.log)
	grep -E '^ECO' $(ECO_BUILD)/eco.log

$(eval $(call eco_inputs,final,$(ECO_BUILD)/eco.inputs $(layout_corners) flow/final.tcl))
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.inputs $(ECO_BUILD)/eco.odb
	$(ECO_LAYOUT) $(call run-layout,flow/final.tcl,$(ECO_BUILD)/final.log)
	head -6 $(ECO_BUILD)/final_timing.rpt

$(ECO_BUILD)/mdd.gds: $(ECO_BUILD)/final.odb flow/gds_outlines.py
	$(call write-gds,$(ECO_BUILD))

$(eval $(call eco_inputs,final_picture,$(ECO_BUILD)/final.inputs flow/final_picture.tcl))
$(ECO_BUILD)/mdd_routed.png: $(ECO_BUILD)/final_picture.inputs $(ECO_BUILD)/final.odb
	BUILD=$(ECO_BUILD) QT_QPA_PLATFORM=offscreen openroad -threads 8 -exit flow/final_picture.tcl > $(ECO_BUILD)/final_picture.log 2>&1

$(ECO_BUILD)/gray_buses.txt: $(ECO_BUILD)/final.odb scripts/check_gray_buses scripts/load_final.tcl $(func_constraints)
	scripts/check_gray_buses $(ECO_BUILD) > $(ECO_BUILD)/gray_buses.log 2>&1; \
		test -s $@ || { $(call own_check_lines,$(ECO_BUILD)/gray_buses.log); exit 1; }

# release 1.1's hand-off set
views: $(addprefix $(ECO_BUILD)/views/,$(view_names)) $(ECO_BUILD)/views/MANIFEST.txt

$(eval $(call eco_inputs,views,$(ECO_BUILD)/final.inputs flow/common.tcl flow/views_constraints.tcl flow/views_timing.tcl constraints/mdd_shift.sdc))
$(eval $(call view-rules,$(ECO_BUILD),1.1))

read-views: views
	scripts/read_views $(ECO_BUILD)

# own checks of release 1.1: the patched RTL and bench, and the ECO's layout. The floorplan figures
# are release 1.0's, which the ECO keeps.
.PHONY: eco-own-checks eco-scan-shift eco-xprop eco-regs-clear eco-latency eco-clock-trees eco-gray-buses eco-targets pins

ECO_BENCH_LOGS ?= build/signoff/mdd_eco/bench

# the ECO adds no flop, so its chains must be release 1.0's, in release 1.0's stitching record
eco-scan-shift:
	scripts/scan_shift_sim $(ECO_BUILD) $(BUILD)

eco-xprop: $(ECO_BUILD)/rtl.done
	scripts/xprop_sim $(ECO_SRC)/rtl

# the counter clear at the registers' ports, with events placed in every cycle around it
eco-regs-clear: $(ECO_BUILD)/rtl.done
	scripts/regs_clear_sim $(ECO_SRC)/rtl

eco-latency: eco-src
	scripts/latency_sim 15 eco/design.json

eco-clock-trees:
	scripts/check_clock_trees $(ECO_BUILD) > $(ECO_BUILD)/clock_trees.log 2>&1; status=$$?; \
		$(call own_check_lines,$(ECO_BUILD)/clock_trees.log); exit $$status

eco-gray-buses: $(ECO_BUILD)/gray_buses.txt
	@$(call own_check_lines,$(ECO_BUILD)/gray_buses.log); grep -q '^gray buses: all met$$' $(ECO_BUILD)/gray_buses.log

eco-targets:
	scripts/check_targets $(ECO_BUILD) $(ECO_BENCH_LOGS) $(BUILD)

# the pins of release 1.1's abstract and layout
pins:
	scripts/check_pins $(ECO_BUILD)

eco-own-checks: eco-scan-shift eco-xprop eco-regs-clear eco-latency eco-clock-trees eco-gray-buses eco-targets pins \
	bench-start-states-1.1 faults-1.1

# the cells that the ECO swept, as the frozen check's exceptions. The committed copy in eco/ must
# equal the one that the ECO stage writes; a differing sweep stops the sign-off of release 1.1.
$(ECO_BUILD)/removed_cells.toml: $(ECO_BUILD)/eco.odb
	awk 'BEGIN { print "# generated by make eco-removed from the ECO stage'"'"'s list of swept cells"; \
		print "[frozen]"; printf "except = [" } \
		{ printf "%s\"%s\"", (NR > 1 ? ", " : ""), $$0 } \
		END { print "]"; print "reason = \"cells of the old fan-in cones of the changed registers, swept once the new cones drive them no more\"" }' \
		$(ECO_BUILD)/eco_removed.txt > $@

.PHONY: eco-removed
eco-removed: $(ECO_BUILD)/removed_cells.toml
	cmp -s $< eco/removed_cells.toml || { echo "eco/removed_cells.toml differs from $<: copy it after checking the sweep"; exit 1; }

# release 1.2, the 1.25 GHz grade: release 1.1's patched RTL and bench, implemented from synthesis on
# by the stage rules above in a build folder of its own, with the grade's constraints and SLVT cells
# free for repair

GRADE_BUILD = build/mdd_1250
GRADE_SRC = $(GRADE_BUILD)/src
GRADE = BUILD=$(GRADE_BUILD) FUNC_SDC=constraints/mdd_1250_func.sdc CELL_VTS="RVT LVT SLVT" SCAN_ORDER=leaves DIR_RAM_STRAPS=1 \
	RTL="$(addprefix $(GRADE_SRC)/,$(RTL))"

.PHONY: grade-src grade-place grade-flow

ifneq ($(BUILD),$(GRADE_BUILD))
$(GRADE_BUILD):
	mkdir -p $@
endif

define grade_inputs
$(GRADE_BUILD)/$(1).inputs: $(2) FORCE | $(GRADE_BUILD)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call grade_inputs,rtl,$(RTL) rtl/files.f eco/rtl.patch))
$(GRADE_BUILD)/rtl.done: $(GRADE_BUILD)/rtl.inputs
	$(call apply-patch,rtl,$(GRADE_BUILD))

$(eval $(call grade_inputs,tb,$(sort $(wildcard tb/*.sv tb/models/*.v)) eco/tb.patch))
$(GRADE_BUILD)/tb.done: $(GRADE_BUILD)/tb.inputs
	$(call apply-patch,tb,$(GRADE_BUILD))

grade-src: $(GRADE_BUILD)/rtl.done $(GRADE_BUILD)/tb.done

grade-place: grade-src
	$(MAKE) $(GRADE) flow-place

grade-flow: grade-src
	$(MAKE) $(GRADE) flow-final

# the grade's hand-off set, with a manifest that names the release and the grade
grade-views: grade-src
	$(MAKE) $(GRADE) RELEASE="1.2 (mdd_1250, the 1.25 GHz grade: core_clk 800 ps)" build-views

grade-read-views: grade-views
	FUNC_SDC=constraints/mdd_1250_func.sdc CELL_VTS="RVT LVT SLVT" scripts/read_views $(GRADE_BUILD)

# own checks of the grade's layout, which has chains of its own, with its bench's runs at 800 ps; the
# pins must also keep release 1.0's slot
.PHONY: grade-own-checks grade-scan-shift grade-xprop grade-regs-clear grade-latency grade-clock-trees grade-gray-buses \
	grade-targets grade-pins signoff-1.2

GRADE_BENCH_LOGS ?= build/signoff/mdd_1250/bench
GRADE_TIMING = FUNC_SDC=constraints/mdd_1250_func.sdc CELL_VTS="RVT LVT SLVT"

grade-scan-shift:
	scripts/scan_shift_sim $(GRADE_BUILD)

grade-xprop: $(GRADE_BUILD)/rtl.done
	scripts/xprop_sim $(GRADE_SRC)/rtl

grade-regs-clear: $(GRADE_BUILD)/rtl.done
	scripts/regs_clear_sim $(GRADE_SRC)/rtl

grade-latency: grade-src
	scripts/latency_sim 15 grade_1250/design.json

grade-clock-trees:
	$(GRADE_TIMING) scripts/check_clock_trees $(GRADE_BUILD) > $(GRADE_BUILD)/clock_trees.log 2>&1; status=$$?; \
		$(call own_check_lines,$(GRADE_BUILD)/clock_trees.log); exit $$status

grade-gray-buses:
	$(MAKE) $(GRADE) gray-buses

grade-targets:
	scripts/check_targets $(GRADE_BUILD) $(GRADE_BENCH_LOGS)

grade-pins: grade-views
	scripts/check_pins $(GRADE_BUILD) --reference $(BUILD)/final.def

grade-own-checks: grade-scan-shift grade-xprop grade-regs-clear grade-latency grade-clock-trees grade-gray-buses grade-targets grade-pins \
	bench-start-states-1.2 faults-1.2

# the grade alone: its layout, sign-off, own checks and the read-back of its views. Release 1.0's
# routed layout must stand in BUILD, since the slot is compared with it.
GRADE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
signoff-1.2: grade-flow
	test -s $(BUILD)/final.def || { echo "release 1.0's routed layout is missing: make flow-final first"; exit 1; }
	signoff run signoff/mdd_1250.toml $(GRADE_SIGNOFF_FLAGS) --out build/signoff/mdd_1250; status=$$?; \
		$(MAKE) -k grade-own-checks grade-read-views || status=1; exit $$status

# worst paths by class, placed and routed, and the placed density map
.PHONY: path-classes grade-path-classes lp-path-classes
path-classes: $(BUILD)/final.odb
	CLASS_STAGE=dplace $(call run-layout,flow/path_classes.tcl,$(BUILD)/path_classes_dplace.log)
	CLASS_STAGE=final $(call run-layout,flow/path_classes.tcl,$(BUILD)/path_classes_final.log)
	scripts/density_map $(BUILD)/dplace.def $(BUILD)/density_dplace.png > $(BUILD)/density_dplace.txt
	tail -1 $(BUILD)/density_dplace.txt

grade-path-classes: grade-src
	$(MAKE) $(GRADE) path-classes

lp-path-classes: lp-src
	$(MAKE) $(LP) path-classes

# the grade's layout beside one built without the directory SRAM's straps (as before commit 0e7e94f):
# where the two part, stage by stage, and the stream-ready paths of each with the sign-off's slow
# extraction (run r30). A diagnosis: it judges nothing.
GRADE_NO_STRAPS_BUILD = build/mdd_1250_no_straps
.PHONY: grade-straps-trace tready-paths
grade-straps-trace: grade-flow
	$(MAKE) $(GRADE) BUILD=$(GRADE_NO_STRAPS_BUILD) DIR_RAM_STRAPS=0 final
	signoff run signoff/mdd_1250.toml --only slack --out build/signoff/straps_trace_with
	signoff run signoff/mdd_1250.toml -D build=$(GRADE_NO_STRAPS_BUILD) --only slack --out build/signoff/straps_trace_without
	scripts/compare_layouts $(GRADE_BUILD) $(GRADE_NO_STRAPS_BUILD) | tee build/straps_trace_layouts.txt
	$(MAKE) $(GRADE) PARASITICS=build/signoff/straps_trace_with/parasitics/SS.spef tready-paths
	$(MAKE) $(GRADE) BUILD=$(GRADE_NO_STRAPS_BUILD) DIR_RAM_STRAPS=0 \
		PARASITICS=build/signoff/straps_trace_without/parasitics/SS.spef tready-paths
	$(MAKE) straps-pictures

# the supply grid around the template directory SRAM in both layouts, as they stand
.PHONY: straps-pictures
straps-pictures:
	for build in $(GRADE_BUILD) $(GRADE_NO_STRAPS_BUILD); do \
		test -s $$build/final.def || { echo "straps-pictures: no routed layout in $$build"; exit 1; }; \
		BUILD=$$build OUT=$$build/straps.png QT_QPA_PLATFORM=offscreen openroad -threads 8 -exit flow/straps_picture.tcl \
			> $$build/straps_picture.log 2>&1 || { tail -5 $$build/straps_picture.log; exit 1; }; \
		test -s $$build/straps.png || { echo "straps-pictures: no picture of $$build"; exit 1; }; \
	done

# the paths of the routed layout as it stands in BUILD, which this target does not rebuild
tready-paths:
	test -s $(BUILD)/final.odb || { echo "tready-paths: no routed layout in $(BUILD)"; exit 1; }
	test -s "$(PARASITICS)" || { echo "tready-paths: no parasitics at '$(PARASITICS)'"; exit 1; }
	PARASITICS=$(PARASITICS) REPORT=$(BUILD)/tready_paths.rpt $(call run-layout,flow/tready_paths.tcl,$(BUILD)/tready_paths.log)
	cat $(BUILD)/tready_paths.rpt

# release 1.3, the power-recovered 1.125 GHz part: release 1.1's patched RTL with its clock gates
# (lp/rtl.patch on top of eco/rtl.patch) and release 1.1's bench, implemented from synthesis on in
# a build folder of its own, with the chains ordered by clock leaf after the tree

LP_BUILD = build/mdd_lp
LP_SRC = $(LP_BUILD)/src
LP = BUILD=$(LP_BUILD) FUNC_SDC=constraints/mdd_func.sdc CELL_VTS="RVT LVT" SCAN_ORDER=leaves SIGNOFF_CONFIG=signoff/mdd_lp.toml \
	RTL="$(addprefix $(LP_SRC)/,$(RTL))"

.PHONY: lp-src lp-place lp-flow lp-equiv lp-early lp-check-floorplan

ifneq ($(BUILD),$(LP_BUILD))
$(LP_BUILD):
	mkdir -p $@
endif

define lp_inputs
$(LP_BUILD)/$(1).inputs: $(2) FORCE | $(LP_BUILD)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call lp_inputs,rtl,$(RTL) rtl/files.f eco/rtl.patch lp/rtl.patch))
$(LP_BUILD)/rtl.done: $(LP_BUILD)/rtl.inputs
	$(call apply-patch,rtl,$(LP_BUILD))
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(LP_BUILD)/src < lp/rtl.patch

$(eval $(call lp_inputs,tb,$(sort $(wildcard tb/*.sv tb/models/*.v)) eco/tb.patch))
$(LP_BUILD)/tb.done: $(LP_BUILD)/tb.inputs
	$(call apply-patch,tb,$(LP_BUILD))

lp-src: $(LP_BUILD)/rtl.done $(LP_BUILD)/tb.done

lp-place: lp-src
	$(MAKE) $(LP) flow-place

lp-flow: lp-src
	$(MAKE) $(LP) flow-final

# release 1.3's placed design: equivalence, the early sign-off and the floorplan check
lp-equiv: lp-src
	$(MAKE) $(LP) equiv

lp-early: lp-src
	$(MAKE) $(LP) early

lp-check-floorplan: lp-src
	$(MAKE) $(LP) check-floorplan

# release 1.3's hand-off set, with a manifest that names the release
.PHONY: lp-views lp-read-views
lp-views: lp-src
	$(MAKE) $(LP) RELEASE="1.3 (mdd_lp, the power-recovered 1.125 GHz part)" build-views

lp-read-views: lp-views
	FUNC_SDC=constraints/mdd_func.sdc CELL_VTS="RVT LVT" scripts/read_views $(LP_BUILD)

# own checks of release 1.3: its layout, with chains of its own, and its RTL against release 1.1's,
# beat for beat at every clock seed, with the gate-enable mutants; the pins must keep release 1.0's
# slot
.PHONY: lp-own-checks lp-scan-shift lp-xprop lp-regs-clear lp-lane-overflow lp-faults lp-latency lp-clock-trees lp-gray-buses lp-targets lp-pins \
	lp-compare-beats lp-gate-mutants bench-seeds-1.3 bench-start-states-1.3 signoff-1.3

LP_BENCH_LOGS ?= build/signoff/mdd_lp/bench
LP_TIMING = FUNC_SDC=constraints/mdd_func.sdc CELL_VTS="RVT LVT"

bench-seeds-1.3: lp-src
	scripts/bench_clocks seeds lp/design.json 0.88889 1 $(BENCH_SEEDS)

bench-start-states-1.3: lp-src
	scripts/bench_clocks start-states lp/design.json 0.88889 1 $(BENCH_SEEDS)

lp-compare-beats: lp-src eco-src
	scripts/compare_beats eco/design.json lp/design.json 0.88889 1 $(BENCH_SEEDS)

lp-gate-mutants: lp-src eco-src
	scripts/gate_mutants eco/design.json lp/design.json 0.88889 1 4

lp-scan-shift:
	scripts/scan_shift_sim $(LP_BUILD)

lp-xprop: $(LP_BUILD)/rtl.done
	scripts/xprop_sim $(LP_SRC)/rtl

lp-regs-clear: $(LP_BUILD)/rtl.done
	scripts/regs_clear_sim $(LP_SRC)/rtl

# the elastic buffer at overflow, on whose write condition the sign-off's draw left a survivor (r32)
lp-lane-overflow: $(LP_BUILD)/rtl.done
	scripts/lane_overflow_sim $(LP_SRC)/rtl

lp-faults: $(LP_BUILD)/rtl.done
	scripts/fault_sims $(LP_SRC)/rtl

lp-latency: lp-src
	scripts/latency_sim 15 lp/design.json

lp-clock-trees:
	$(LP_TIMING) scripts/check_clock_trees $(LP_BUILD) > $(LP_BUILD)/clock_trees.log 2>&1; status=$$?; \
		$(call own_check_lines,$(LP_BUILD)/clock_trees.log); exit $$status

lp-gray-buses:
	$(MAKE) $(LP) gray-buses

lp-targets:
	scripts/check_targets $(LP_BUILD) $(LP_BENCH_LOGS)

lp-pins: lp-views
	scripts/check_pins $(LP_BUILD) --reference $(BUILD)/final.def

lp-own-checks: lp-scan-shift lp-xprop lp-regs-clear lp-lane-overflow lp-latency lp-clock-trees lp-gray-buses lp-targets lp-pins \
	bench-start-states-1.3 lp-compare-beats lp-gate-mutants lp-faults

# release 1.3 alone: its layout, sign-off, own checks and the read-back of its views. Release 1.0's
# routed layout must stand in BUILD, since the slot is compared with it.
LP_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
signoff-1.3: lp-flow
	test -s $(BUILD)/final.def || { echo "release 1.0's routed layout is missing: make flow-final first"; exit 1; }
	signoff run signoff/mdd_lp.toml $(LP_SIGNOFF_FLAGS) --out build/signoff/mdd_lp; status=$$?; \
		$(MAKE) -k lp-own-checks lp-read-views || status=1; exit $$status
