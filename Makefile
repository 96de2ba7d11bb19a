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
	rm -rf $(BUILD)/stages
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

# checks on the placed design

equiv: $(BUILD)/dplace.odb
	$(call run-equivalence,$(RTL),$(BUILD)/dplace.v)

early: $(BUILD)/dplace.odb
	signoff run signoff/mdd.toml --early $(PLACED_DEF)

check-floorplan: $(BUILD)/dplace.odb
	openroad -threads 8 -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1 || { tail -20 $(BUILD)/check_floorplan.log; exit 1; }
	tail -3 $(BUILD)/check_floorplan.log

FORCE:
