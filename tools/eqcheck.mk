# Equivalence of the flow's last netlist with the RTL, by eqcheck

EQUIVALENCE_NETLIST ?= $(BUILD)/flow/trc.v
EQCHECK_NETLIST ?= $(EQUIVALENCE_NETLIST)
EQCHECK_DIR := $(BUILD)/eqcheck
EQCHECK_LIBERTY = $$(sed "s/.*/'&'/" $(SYNTH_DIR)/libraries.txt | paste -sd, -)

.PHONY: eqcheck equivalence

# the tool-neutral name that the rest of the project uses
equivalence: eqcheck

# Two proofs chain the layout to the RTL through the synthesized netlist that
# the flow started from: that netlist against the RTL, guided by the stages of
# synthesis, then the layout's netlist against it register by register, which
# scan, buffers and resizing leave in place. One proof from the RTL to a
# stitched netlist found no answer in 20 minutes.
# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so each proof runs in the real folder with its inputs in in/. The scan
# outputs have no function in the RTL and leave every design, while scan_en is
# held low.
eqcheck: $(BUILD)/synth/trc.v $(EQCHECK_NETLIST)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/rtl/in $(EQCHECK_DIR)/layout/in
	gatesyn ref --top trc -G NUM_BANKS=$(NUM_BANKS) --threads 8 \
	  $(foreach library,$(shell cat $(SYNTH_DIR)/libraries.txt),--lib $(library)) \
	  --remove-port scan_out --findings $(EQCHECK_DIR)/rtl/in/ref.findings \
	  -o $(EQCHECK_DIR)/rtl/in/ref.v $(SYNTH_RTL)
	tclsh tools/without_outputs.tcl $(SYNTH_NETLIST) $(EQCHECK_DIR)/rtl/in/synth.v trc scan_out
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/rtl/in/stages
	sed -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" tools/eqcheck_rtl.yaml.in > $(EQCHECK_DIR)/rtl/job.yaml
	cd $$(realpath $(EQCHECK_DIR)/rtl) && eqcheck --config job.yaml
	cp $(EQCHECK_DIR)/rtl/in/synth.v $(EQCHECK_DIR)/layout/in/synth.v
	tclsh tools/without_outputs.tcl $(EQCHECK_NETLIST) $(EQCHECK_DIR)/layout/in/layout.v trc scan_out
	sed -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" tools/eqcheck_layout.yaml.in > $(EQCHECK_DIR)/layout/job.yaml
	cd $$(realpath $(EQCHECK_DIR)/layout) && eqcheck --config job.yaml
