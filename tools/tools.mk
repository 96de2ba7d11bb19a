# command lines of the team tools. The rest of the build names steps, not tools, and changing a
# tool means changing this file, the synthesis script and the README beside them.

kit_lib := $(FLOW_HOME)/platforms/asap7/lib/NLDM
slow_libs := $(foreach vt,$(CELL_VTS),$(kit_lib)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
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

# equivalence of a layout netlist, $(2), with the RTL. The reference is the word-level copy of the
# source that synthesis writes, with each flip-flop under its netlist name, so the registers pair
# one to one. A proof in mode replace against the plain reference found no relation between the
# registers in half an hour. The reference takes the register bits that synthesis dropped on trust,
# so any dropped bit other than an unread one stops the check. Scan is held off and the scan
# outputs are taken off both sides. The checker refuses paths through the build link and inputs in
# its own folder, so it runs in the real folder with its inputs one level down.
equiv_dir = $(realpath $(BUILD))/equiv
drop_scan_out = perl -0pe 's/,\s*scan_out(\s*\))/$$1/; s/\boutput (\[7:0\] scan_out;)(\s*wire \[7:0\] scan_out;)?/wire $$1/'
define run-equivalence
rm -rf $(equiv_dir) && mkdir -p $(equiv_dir)/in
test -s $(BUILD)/synth_words.v || { echo "synthesis wrote no word-level reference"; exit 1; }
awk -F'\t' '!/^#/ && $$2 != "kept" && !($$2 == "removed" && $$6 == "unused")' $(BUILD)/synth_registers.tsv > $(equiv_dir)/trusted.txt
test ! -s $(equiv_dir)/trusted.txt || { echo "the reference would take these dropped register bits on trust:"; head $(equiv_dir)/trusted.txt; exit 1; }
$(drop_scan_out) $(BUILD)/synth_words.v > $(equiv_dir)/in/ref.v
$(drop_scan_out) $(2) > $(equiv_dir)/in/net.v
tools/equiv_job.sh $(slow_libs) > $(equiv_dir)/job.yaml
cd $(equiv_dir) && eqcheck --config job.yaml > check.log 2>&1 || { tail -30 check.log; exit 1; }
grep -h Verdict $(equiv_dir)/check.log
endef

# simulation in four states: $(1) file list, $(2) top, $(3) seed, $(4) log. The caller reads the
# log, so a failed run only returns its code. SIM_RANDOM_START names a module whose instances run
# in two states from random values instead, as the chip starts. The kit's sequential cells come
# along for the clock gates that the RTL instantiates.
sim_cell_models = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
define run-simulation
poppy sim --threads 4 --build-threads 4 -f $(1) $(sim_cell_models) --top $(2) --seed $(3)$(if $(SIM_RANDOM_START), --two-state=random:$(3) --two-state-module $(SIM_RANDOM_START)) > $(4) 2>&1
endef

# a netlist with the kit's cell models, without their timing paths and checks
define run-netlist-simulation
poppy sim --threads 4 --build-threads 4 -nospecify -f $(1) --top $(2) --seed $(3) > $(4) 2>&1
endef

# a netlist compiled once into a model with the kit's cell models, then run at each seed from a
# random start state. To build: $(1) file list, $(2) top, $(3) folder. To run: $(1) the model,
# $(2) plusargs, $(3) seed, $(4) log.
define run-netlist-build
poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(2) -j 4 --x-initial unique \
	--x-assign unique -Mdir $(3) -f $(1) > $(3).log 2>&1
endef

define run-netlist-model
$(1) $(2) +verilator+rand+reset+2 +verilator+seed+$(3) > $(4) 2>&1
endef
