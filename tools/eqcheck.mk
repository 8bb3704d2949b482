# Equivalence of the flow's last netlist with the RTL, by eqcheck

EQCHECK_NETLIST ?= $(BUILD)/flow/trc.v
EQCHECK_DIR := $(BUILD)/eqcheck

.PHONY: eqcheck

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real folder with its inputs in in/. The scan outputs have
# no function in the RTL and leave both designs, while scan_en is held low.
eqcheck: $(BUILD)/synth/trc.v $(EQCHECK_NETLIST)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top trc -G NUM_BANKS=$(NUM_BANKS) --threads 8 \
	  $(foreach library,$(shell cat $(SYNTH_DIR)/libraries.txt),--lib $(library)) \
	  --remove-port scan_out --findings $(EQCHECK_DIR)/in/ref.findings \
	  -o $(EQCHECK_DIR)/in/ref.v $(SYNTH_RTL)
	tclsh tools/without_outputs.tcl $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/net.v trc scan_out
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	sed -e "s|@LIBERTY@|$$(sed "s/.*/'&'/" $(SYNTH_DIR)/libraries.txt | paste -sd, -)|" \
	  tools/eqcheck.yaml.in > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config job.yaml
