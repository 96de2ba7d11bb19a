# command lines of the team tools. The rest of the build names steps, not tools, and changing a
# tool means changing this file, the synthesis script and the README beside them.

kit_lib := $(FLOW_HOME)/platforms/asap7/lib/NLDM
slow_libs := $(foreach vt,RVT LVT,$(kit_lib)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(kit_lib)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
	$(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x28,$(kit_lib)/$(macro).lib)

# synthesis: $(1) output folder, $(2) constraints, $(3) sources
define run-synthesis
gatesyn tools/synth.tcl mdd $(1) $(2) $(3) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
endef

# one layout stage: $(1) script, $(2) log
define run-layout
laypnr -exit $(1) > $(2) 2>&1 || { grep -E 'ERROR|Error' $(2) | tail -20; exit 1; }
endef

# equivalence of the last layout netlist with the RTL, in two proofs: the RTL against the synthesis
# netlist, guided by the synthesis stages, then that netlist against the layout's, register by
# register. One proof from the RTL to the layout ran out of its search on the full design. Scan is
# held off and the scan outputs are taken off every side. The checker refuses paths through the
# build link and inputs in its own folder, so it runs in the real folder with its inputs one level
# down.
equiv_dir = $(realpath $(BUILD))/equiv
drop_scan_out = perl -0pe 's/,\s*scan_out(\s*\))/$$1/; s/\boutput \[7:0\] scan_out;/wire [7:0] scan_out;/'
define run-equivalence
rm -rf $(equiv_dir) && mkdir -p $(equiv_dir)/rtl/in $(equiv_dir)/layout/in
gatesyn ref --top mdd $(addprefix --lib ,$(slow_libs)) --remove-port scan_out -o $(equiv_dir)/rtl/in/ref.v $(1) > $(equiv_dir)/ref.log 2>&1
$(drop_scan_out) $(BUILD)/synth.v > $(equiv_dir)/rtl/in/net.v
cp -r $(realpath $(BUILD))/stages $(equiv_dir)/rtl/in/stages
cp $(equiv_dir)/rtl/in/net.v $(equiv_dir)/layout/in/golden.v
$(drop_scan_out) $(2) > $(equiv_dir)/layout/in/net.v
tools/equiv_job.sh rtl $(slow_libs) > $(equiv_dir)/rtl/job.yaml
tools/equiv_job.sh layout $(slow_libs) > $(equiv_dir)/layout/job.yaml
cd $(equiv_dir)/rtl && eqcheck --config job.yaml > check.log 2>&1 || { tail -30 check.log; exit 1; }
cd $(equiv_dir)/layout && eqcheck --config job.yaml > check.log 2>&1 || { tail -30 check.log; exit 1; }
grep -h Verdict $(equiv_dir)/rtl/check.log $(equiv_dir)/layout/check.log
endef
