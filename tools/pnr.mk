# Place and route: the stock OpenROAD flow with the project's hooks, run by laypnr

BUILD ?= build
PNR_THREADS ?= 8
LAYPNR ?= $(shell command -v laypnr)
OPENROAD_GUI ?= $(shell command -v openroad)

PNR_NETLIST ?= $(BUILD)/synth/trc.v
PNR_CONFIG := flow/config.mk
PNR_DIR ?= $(BUILD)/flow
PNR_WORK := $(PNR_DIR)/work
PNR_RESULTS := $(PNR_WORK)/results/asap7/trc/base
PNR_REPORTS := $(PNR_WORK)/reports/asap7/trc/base
PNR_STAMPS := $(PNR_DIR)/stamps
PNR_PLATFORM := $(BUILD)/platform/asap7
PNR_SCRIPTS := flow/scripts
PNR_SDC := flow/constraints/trc_func.sdc
PNR_SHIFT_SDC := flow/constraints/trc_shift.sdc
PNR_CORNER_SPEFS := $(foreach corner,ss tt ff,$(PNR_DIR)/trc_$(corner).spef)
PNR_VIEWS := $(PNR_DIR)/trc.lef $(PNR_DIR)/trc_ss.lib $(PNR_DIR)/trc_ff.lib
PNR_MODE_SDCS := $(PNR_DIR)/trc_func.sdc $(PNR_DIR)/trc_shift.sdc

# laypnr in place of openroad, with the project's settings
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(PNR_CONFIG)) \
  WORK_HOME=$(abspath $(PNR_WORK)) \
  TRC_BUILD=$(abspath $(BUILD)) \
  SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) \
  NUM_CORES=$(PNR_THREADS) \
  OPENROAD_EXE=$(LAYPNR) \
  YOSYS_EXE=$(shell command -v yosys) \
  SKIP_REPORT_METRICS=1

# a script of flow/scripts in laypnr, with the flow's settings
PNR_RUN = $(PNR_FLOW) run TRC_OUT=$(abspath $(PNR_DIR))

# the same in openroad, for timing that must not rest on the tool that wrote
# the views (the later OPENROAD_EXE on the command line wins)
PNR_OPENROAD_RUN = $(PNR_FLOW) OPENROAD_EXE=$(OPENROAD_GUI) run TRC_OUT=$(abspath $(PNR_DIR))

.PHONY: pnr-platform floorplan place cts grt route final eco gds def lef liberty spef netlist sdc \
  view-timing view-timing-cases pnr-picture pnr-report pnr-cuts pnr-ir pnr-clean-stamps
.PHONY: FORCE
FORCE:

# Each stage has a stamp with the digests of its inputs: files, and its own
# part of flow/config.mk with the part before the first stage heading. A stamp
# is rewritten only when a digest changes, so a stage reruns on new content,
# not on a new time of a file.
pnr_settings = awk -v want='$(1)' '/^\# (floorplan|placement|clock tree|routing|finishing)$$/ {part = substr($$0, 3)} \
  part == "" || (want != "" && index(want, part)) {print}' $(PNR_CONFIG) | sha256sum | sed 's/-$$/settings $(1)/'

define pnr_stamp
$(PNR_STAMPS)/$(1).sha256: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); $$(call pnr_settings,$(3)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

PNR_FLOORPLAN_SCRIPTS := $(addprefix $(PNR_SCRIPTS)/,floorplan.tcl plan.tcl pins.tcl post_floorplan.tcl \
  macros.tcl pdn.tcl post_pdn.tcl) $(wildcard $(PNR_SCRIPTS)/scan_swap.tcl)
PNR_PLACE_SCRIPTS := $(addprefix $(PNR_SCRIPTS)/,first_place.tcl post_place.tcl plan.tcl) $(wildcard $(PNR_SCRIPTS)/scan_stitch.tcl)
PNR_CTS_SCRIPTS := $(addprefix $(PNR_SCRIPTS)/,pre_cts.tcl post_cts.tcl layer_rc.tcl)
PNR_GRT_SCRIPTS := $(PNR_SCRIPTS)/pre_global_route.tcl
# every extraction sets the cut resistances from one file
PNR_CUT_SCRIPT := $(PNR_SCRIPTS)/cut_resistance.tcl
PNR_EXTRACT_SCRIPTS := $(PNR_SCRIPTS)/extract.tcl $(PNR_CUT_SCRIPT)

$(eval $(call pnr_stamp,platform,flow/tech/derive_platform.py,))
$(eval $(call pnr_stamp,synth,$(PNR_NETLIST) $(PNR_SDC) $(PNR_PLATFORM)/.derived,))
$(eval $(call pnr_stamp,floorplan,$(PNR_RESULTS)/1_synth.odb $(PNR_FLOORPLAN_SCRIPTS),floorplan))
$(eval $(call pnr_stamp,place,$(PNR_RESULTS)/2_floorplan.odb $(PNR_PLACE_SCRIPTS),placement))
$(eval $(call pnr_stamp,cts,$(PNR_RESULTS)/3_place.odb $(PNR_SDC) $(PNR_CTS_SCRIPTS),clock tree))
$(eval $(call pnr_stamp,grt,$(PNR_RESULTS)/4_cts.odb $(PNR_GRT_SCRIPTS),routing))
$(eval $(call pnr_stamp,route,$(PNR_RESULTS)/5_1_grt.odb,routing))
$(eval $(call pnr_stamp,final,$(PNR_RESULTS)/5_route.odb,finishing))
$(eval $(call pnr_stamp,eco,$(PNR_RESULTS)/6_final.odb $(PNR_SDC) $(PNR_SCRIPTS)/eco.tcl $(PNR_EXTRACT_SCRIPTS),))
$(eval $(call pnr_stamp,vt,$(PNR_RESULTS)/7_eco.odb $(PNR_RESULTS)/7_eco.spef $(PNR_SDC) $(PNR_SCRIPTS)/vt_recover.tcl,))
$(eval $(call pnr_stamp,gds,$(PNR_DIR)/trc.def,))
$(eval $(call pnr_stamp,spef,$(PNR_DIR)/trc.odb $(PNR_PLATFORM)/rcx_patterns.rules $(PNR_SCRIPTS)/spef.tcl $(PNR_CUT_SCRIPT),))
$(eval $(call pnr_stamp,views,$(PNR_DIR)/trc.odb $(PNR_CORNER_SPEFS) $(PNR_SDC) $(PNR_SCRIPTS)/views.tcl,))
$(eval $(call pnr_stamp,sdc,$(PNR_DIR)/trc.odb $(PNR_CORNER_SPEFS) $(PNR_SDC) $(PNR_SHIFT_SDC) $(PNR_SCRIPTS)/mode_sdc.tcl,))

# trimmed technology
pnr-platform: $(PNR_PLATFORM)/.derived

$(PNR_PLATFORM)/.derived: $(PNR_STAMPS)/platform.sha256
	python3 flow/tech/derive_platform.py --out $(PNR_PLATFORM)
	cp $< $@

$(PNR_PLATFORM)/rcx_patterns.rules: $(PNR_PLATFORM)/.derived

# netlist and constraints into the flow
$(PNR_RESULTS)/1_synth.odb: $(PNR_STAMPS)/synth.sha256
	@test -s $(PNR_NETLIST) || { echo "No netlist at $(PNR_NETLIST)"; exit 1; }
	mkdir -p $(PNR_RESULTS)
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_FLOW) do-1_synth

# stages, each saving its database
floorplan: $(PNR_RESULTS)/2_floorplan.odb
$(PNR_RESULTS)/2_floorplan.odb: $(PNR_STAMPS)/floorplan.sha256
	$(PNR_FLOW) do-floorplan

place: $(PNR_DIR)/placed.def
$(PNR_RESULTS)/3_place.odb: $(PNR_STAMPS)/place.sha256
	$(PNR_FLOW) do-place

$(PNR_DIR)/placed.def: $(PNR_RESULTS)/3_place.odb
	$(PNR_RUN) RUN_SCRIPT=$(abspath $(PNR_SCRIPTS)/write_def.tcl) RUN_LOG_NAME_STEM=3_placed_def \
	  ODB_IN=$(abspath $<) DEF_OUT=$(abspath $@)

cts: $(PNR_RESULTS)/4_cts.odb
$(PNR_RESULTS)/4_cts.odb: $(PNR_STAMPS)/cts.sha256
	$(PNR_FLOW) do-cts

grt: $(PNR_RESULTS)/5_1_grt.odb
$(PNR_RESULTS)/5_1_grt.odb: $(PNR_STAMPS)/grt.sha256
	$(PNR_FLOW) do-grt

route: $(PNR_RESULTS)/5_route.odb
$(PNR_RESULTS)/5_route.odb: $(PNR_STAMPS)/route.sha256
	$(PNR_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final: $(PNR_RESULTS)/6_final.odb
$(PNR_RESULTS)/6_final.odb: $(PNR_STAMPS)/final.sha256
	$(PNR_FLOW) do-finish

# ECO on the routed database, then SLVT cells back to LVT where the ECO's
# last setup margin holds. The swap leaves the wires as they are, so the
# ECO's extraction serves the swapped database too.
eco: $(PNR_RESULTS)/7_vt.odb
$(PNR_RESULTS)/7_eco.odb $(PNR_RESULTS)/7_eco.spef &: $(PNR_STAMPS)/eco.sha256
	$(PNR_RUN) RUN_SCRIPT=$(abspath $(PNR_SCRIPTS)/eco.tcl) RUN_LOG_NAME_STEM=7_eco

$(PNR_RESULTS)/7_vt.odb: $(PNR_STAMPS)/vt.sha256
	$(PNR_RUN) RUN_SCRIPT=$(abspath $(PNR_SCRIPTS)/vt_recover.tcl) RUN_LOG_NAME_STEM=7_vt SETUP_SLACK_MARGIN=5
	cp $(PNR_RESULTS)/7_eco.spef $(PNR_RESULTS)/7_vt.spef

# hand-off layout: the last routed stage that was made
PNR_LAST_ODB = $(notdir $(firstword $(wildcard $(addprefix $(PNR_RESULTS)/,7_vt.odb 7_eco.odb)) $(PNR_RESULTS)/6_final.odb))
$(eval $(call pnr_stamp,hand_off,$(PNR_RESULTS)/$(PNR_LAST_ODB) $(PNR_SCRIPTS)/hand_off.tcl $(PNR_CUT_SCRIPT),))

def: $(PNR_DIR)/trc.def
$(PNR_DIR)/trc.def $(PNR_DIR)/trc.odb $(PNR_DIR)/trc.v $(PNR_DIR)/trc.spef &: $(PNR_STAMPS)/hand_off.sha256
	$(PNR_RUN) RUN_SCRIPT=$(abspath $(PNR_SCRIPTS)/hand_off.tcl) RUN_LOG_NAME_STEM=8_hand_off \
	  HAND_OFF_ODB=$(PNR_LAST_ODB)

netlist: $(PNR_DIR)/trc.v

# parasitics at each corner of sign-off, with its extraction rules
spef: $(PNR_CORNER_SPEFS)
$(PNR_CORNER_SPEFS) &: $(PNR_STAMPS)/spef.sha256
	$(PNR_RUN) RUN_SCRIPT=$(abspath $(PNR_SCRIPTS)/spef.tcl) RUN_LOG_NAME_STEM=9_spef \
	  SPEF_CORNERS='ss tt ff' SPEF_RULES=$(abspath $(PNR_PLATFORM)/rcx_patterns.rules)

# GDS from the hand-off DEF; the kit's pins already carry their datatype
gds: $(PNR_DIR)/trc.gds
$(PNR_DIR)/trc.gds: $(PNR_STAMPS)/gds.sha256
	cp $(PNR_DIR)/trc.def $(PNR_RESULTS)/6_final.def
	$(PNR_FLOW) do-gds
	cp $(PNR_RESULTS)/6_final.gds $@

# LEF abstract and Liberty at SS and FF, each corner in a session of its own
lef liberty: $(PNR_VIEWS)
$(PNR_VIEWS) &: $(PNR_STAMPS)/views.sha256
	mkdir -p $(PNR_WORK)
	grep -v set_driving_cell $(PNR_SDC) > $(PNR_WORK)/trc_views.sdc
	for corner in slow fast; do \
	  $(PNR_RUN) RUN_SCRIPT=$(abspath $(PNR_SCRIPTS)/views.tcl) RUN_LOG_NAME_STEM=9_views_$$corner \
	    CORNERS=$$corner VIEW_SDC=$(abspath $(PNR_WORK)/trc_views.sdc) || exit 1; \
	done

# constraints of each mode as sign-off reads them, which holds scan_en by
# case analysis in func too
sdc: $(PNR_MODE_SDCS)
$(PNR_MODE_SDCS) &: $(PNR_STAMPS)/sdc.sha256
	for mode in func shift; do \
	  $(PNR_RUN) RUN_SCRIPT=$(abspath $(PNR_SCRIPTS)/mode_sdc.tcl) RUN_LOG_NAME_STEM=9_sdc_$$mode \
	    MODE=$$mode MODE_SDC=$(abspath flow/constraints/trc_$$mode.sdc) SIGNOFF_MODE=$$mode || exit 1; \
	done

# Port timing of the Liberty views against the block's own netlist, parasitics
# and constraints, at SS and FF, in openroad, for every port (VIEW_PORTS takes
# a list of ports or patterns). Both corners run before a failure is reported.
VIEW_PORTS ?= *
VIEW_TOLERANCE_PS ?= 5
VIEW_TIMING_DIR = $(PNR_DIR)/view_timing
view-timing: $(PNR_VIEWS) $(PNR_CORNER_SPEFS) $(PNR_DIR)/trc.v
	mkdir -p $(VIEW_TIMING_DIR)
	status=0; \
	for corner in slow:ss fast:ff; do \
	  suffix=$${corner#*:}; corner=$${corner%:*}; \
	  $(PNR_OPENROAD_RUN) RUN_SCRIPT=$(abspath $(PNR_SCRIPTS)/view_timing.tcl) \
	    RUN_LOG_NAME_STEM=9_view_timing_block_$$suffix CORNERS=$$corner VIEW_SIDE=block \
	    VIEW_SDC=$(abspath $(PNR_SDC)) VIEW_PORTS='$(VIEW_PORTS)' \
	    VIEW_TABLE=$(abspath $(VIEW_TIMING_DIR))/block_$$suffix.tsv || exit 1; \
	  $(PNR_OPENROAD_RUN) RUN_SCRIPT=$(abspath $(PNR_SCRIPTS)/view_timing.tcl) \
	    RUN_LOG_NAME_STEM=9_view_timing_model_$$suffix CORNERS=$$corner VIEW_SIDE=model \
	    VIEW_LIB=$(abspath $(PNR_DIR))/trc_$$suffix.lib VIEW_LEF=$(abspath $(PNR_DIR))/trc.lef \
	    VIEW_TOLERANCE_PS=$(VIEW_TOLERANCE_PS) \
	    VIEW_BLOCK_TABLE=$(abspath $(VIEW_TIMING_DIR))/block_$$suffix.tsv \
	    VIEW_TABLE=$(abspath $(VIEW_TIMING_DIR))/compare_$$suffix.tsv || status=1; \
	done; \
	exit $$status

# A view that lacks a port or a file, or that strays from the block's timing,
# must fail the comparison.
VIEW_CASES = tests/cases/view_timing
view-timing-cases:
	mkdir -p $(CHECK_OUT)/cases
	$(call expect_failure,view_timing_port,$(PNR_OPENROAD_RUN) RUN_SCRIPT=$(abspath $(PNR_SCRIPTS)/view_timing.tcl) \
	  RUN_LOG_NAME_STEM=case_view_timing_port CORNERS=slow VIEW_SIDE=model VIEW_TOLERANCE_PS=5 \
	  VIEW_LIB=$(abspath $(VIEW_CASES))/trc_partial.lib VIEW_LEF=$(abspath $(VIEW_CASES))/trc_partial.lef \
	  VIEW_BLOCK_TABLE=$(abspath $(VIEW_CASES))/block_ss.tsv \
	  VIEW_TABLE=$(abspath $(CHECK_OUT))/cases/view_timing_port.tsv, \
	  views/ss/port/l2_fill_valid views/ss/late/rsp_valid views/ss/early/rsp_valid)
	$(call expect_failure,view_timing_view,$(PNR_OPENROAD_RUN) RUN_SCRIPT=$(abspath $(PNR_SCRIPTS)/view_timing.tcl) \
	  RUN_LOG_NAME_STEM=case_view_timing_view CORNERS=slow VIEW_SIDE=model VIEW_TOLERANCE_PS=5 \
	  VIEW_LIB=$(abspath $(VIEW_CASES))/trc_missing.lib VIEW_LEF=$(abspath $(VIEW_CASES))/trc_partial.lef \
	  VIEW_BLOCK_TABLE=$(abspath $(VIEW_CASES))/block_ss.tsv \
	  VIEW_TABLE=$(abspath $(CHECK_OUT))/cases/view_timing_view.tsv, \
	  views/ss/view)

# layout picture for the README, drawn by KLayout from a DEF without signal
# wires and the floorplan's regions, both written by laypnr
PNR_PICTURE_SCRIPTS := $(addprefix $(PNR_SCRIPTS)/,picture_def.tcl plan.tcl picture.py)
pnr-picture: $(PNR_DIR)/trc.png
$(PNR_DIR)/trc.png: $(PNR_DIR)/trc.odb $(PNR_PICTURE_SCRIPTS)
	$(PNR_RUN) RUN_SCRIPT=$(abspath $(PNR_SCRIPTS)/picture_def.tcl) RUN_LOG_NAME_STEM=9_picture_def \
	  ODB_IN=$(abspath $<) DEF_OUT=$(abspath $(PNR_DIR)/trc_picture.def) \
	  REGIONS_OUT=$(abspath $(PNR_DIR)/trc_picture.regions)
	$(PYTHON_EXE) $(PNR_SCRIPTS)/picture.py --def $(PNR_DIR)/trc_picture.def \
	  --regions $(PNR_DIR)/trc_picture.regions --platform $(PNR_PLATFORM) --out $@

pnr-clean-stamps:
	rm -rf $(PNR_STAMPS)

# figures of a saved stage for the run records (make pnr-report STAGE=5_1_grt)
STAGE ?= 5_1_grt
pnr-report:
	$(PNR_RUN) RUN_SCRIPT=$(abspath $(PNR_SCRIPTS)/stage_report.tcl) RUN_LOG_NAME_STEM=report_$(STAGE) \
	  REPORT_STAGE=$(STAGE)

# nets and tracks across east-west cuts over the banks, from the global route
CUTS ?= 93 120 219 250
pnr-cuts: $(PNR_RESULTS)/5_1_grt.odb
	$(PNR_RUN) RUN_SCRIPT=$(abspath $(PNR_SCRIPTS)/write_def.tcl) RUN_LOG_NAME_STEM=5_1_grt_def \
	  ODB_IN=$(abspath $<) DEF_OUT=$(abspath $(PNR_RESULTS)/5_1_grt.def)
	python3 $(PNR_SCRIPTS)/cut_usage.py --def $(PNR_RESULTS)/5_1_grt.def --guides $(PNR_RESULTS)/route.guide \
	  --lef $(addprefix $(PNR_PLATFORM)/lef/,fakeram_256x128.lef fakeram_256x64.lef fakeram7_64x256.lef fakeram7_64x28.lef) \
	  --cuts $(CUTS)

# static IR drop of a saved stage with the feed points and macro powers
# (make pnr-ir STAGE=3_place)
pnr-ir:
	$(PNR_RUN) RUN_SCRIPT=$(abspath $(PNR_SCRIPTS)/ir_drop.tcl) RUN_LOG_NAME_STEM=ir_$(STAGE) IR_STAGE=$(STAGE)
