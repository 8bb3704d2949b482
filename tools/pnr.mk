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
PNR_LOGS := $(PNR_WORK)/logs/asap7/trc/base
PNR_REPORTS := $(PNR_WORK)/reports/asap7/trc/base
PNR_STAMPS := $(PNR_DIR)/stamps
PNR_PLATFORM := $(BUILD)/platform/asap7
PNR_SCRIPTS := flow/scripts
PNR_SDC := flow/constraints/trc_func.sdc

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

# run a script of flow/scripts in laypnr on its own
PNR_RUN = TRC_SCRIPTS=$(abspath $(PNR_SCRIPTS)) TRC_PLATFORM=$(abspath $(PNR_PLATFORM)) \
  TRC_RESULTS=$(abspath $(PNR_RESULTS)) TRC_OUT=$(abspath $(PNR_DIR)) \
  $(LAYPNR) -exit -no_init -threads $(PNR_THREADS)

.PHONY: pnr-platform floorplan place cts grt route final eco gds def lef liberty spef netlist \
  pnr-picture pnr-clean-stamps
.PHONY: FORCE
FORCE:

# Each stage has a stamp with the digests of its inputs. A stamp is rewritten
# only when a digest changes, so a stage reruns on new content, not on a new
# time of a file.
define pnr_stamp
$(PNR_STAMPS)/$(1).sha256: FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

PNR_FLOORPLAN_SCRIPTS := $(addprefix $(PNR_SCRIPTS)/,floorplan.tcl plan.tcl pins.tcl post_floorplan.tcl \
  macros.tcl pdn.tcl post_pdn.tcl) $(wildcard $(PNR_SCRIPTS)/scan_swap.tcl)
PNR_PLACE_SCRIPTS := $(PNR_SCRIPTS)/post_global_place.tcl $(wildcard $(PNR_SCRIPTS)/scan_stitch.tcl)
PNR_CTS_SCRIPTS := $(addprefix $(PNR_SCRIPTS)/,pre_cts.tcl post_cts.tcl)

$(eval $(call pnr_stamp,platform,flow/tech/derive_platform.py))
$(eval $(call pnr_stamp,synth,$(PNR_NETLIST) $(PNR_SDC) $(PNR_CONFIG) $(PNR_PLATFORM)/.derived))
$(eval $(call pnr_stamp,floorplan,$(PNR_RESULTS)/1_synth.odb $(PNR_CONFIG) $(PNR_FLOORPLAN_SCRIPTS)))
$(eval $(call pnr_stamp,place,$(PNR_RESULTS)/2_floorplan.odb $(PNR_CONFIG) $(PNR_PLACE_SCRIPTS)))
$(eval $(call pnr_stamp,cts,$(PNR_RESULTS)/3_place.odb $(PNR_CONFIG) $(PNR_SDC) $(PNR_CTS_SCRIPTS)))
$(eval $(call pnr_stamp,grt,$(PNR_RESULTS)/4_cts.odb $(PNR_CONFIG)))
$(eval $(call pnr_stamp,route,$(PNR_RESULTS)/5_1_grt.odb $(PNR_CONFIG)))
$(eval $(call pnr_stamp,final,$(PNR_RESULTS)/5_route.odb $(PNR_CONFIG)))
$(eval $(call pnr_stamp,eco,$(PNR_RESULTS)/6_final.odb $(PNR_SDC) $(PNR_SCRIPTS)/eco.tcl))
$(eval $(call pnr_stamp,gds,$(PNR_DIR)/trc.def))
$(eval $(call pnr_stamp,views,$(PNR_DIR)/trc.odb $(PNR_DIR)/trc.spef $(PNR_SDC) $(PNR_SCRIPTS)/views.tcl))

# trimmed technology
pnr-platform: $(PNR_PLATFORM)/.derived

$(PNR_PLATFORM)/.derived: $(PNR_STAMPS)/platform.sha256
	python3 flow/tech/derive_platform.py --out $(PNR_PLATFORM)
	cp $< $@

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
	ODB_IN=$(abspath $<) DEF_OUT=$(abspath $@) $(PNR_RUN) $(PNR_SCRIPTS)/write_def.tcl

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

# ECO on the routed database
eco: $(PNR_RESULTS)/7_eco.odb
$(PNR_RESULTS)/7_eco.odb: $(PNR_STAMPS)/eco.sha256
	ODB_IN=$(abspath $(PNR_RESULTS)/6_final.odb) ODB_OUT=$(abspath $@) \
	  TRC_SDC=$(abspath $(PNR_SDC)) $(PNR_RUN) $(PNR_SCRIPTS)/eco.tcl 2>&1 | tee $(PNR_LOGS)/7_eco.log

# hand-off layout: the ECO's database where one was made, else the final one
PNR_LAST_ODB = $(if $(wildcard $(PNR_RESULTS)/7_eco.odb),$(PNR_RESULTS)/7_eco.odb,$(PNR_RESULTS)/6_final.odb)

def: $(PNR_DIR)/trc.def
$(PNR_DIR)/trc.def $(PNR_DIR)/trc.odb $(PNR_DIR)/trc.v $(PNR_DIR)/trc.spef &: $(PNR_RESULTS)/6_final.odb
	ODB_IN=$(abspath $(PNR_LAST_ODB)) OUT_DIR=$(abspath $(PNR_DIR)) $(PNR_RUN) $(PNR_SCRIPTS)/hand_off.tcl

netlist: $(PNR_DIR)/trc.v
spef: $(PNR_DIR)/trc.spef

# GDS from the hand-off DEF; the kit's pins already carry their datatype
gds: $(PNR_DIR)/trc.gds
$(PNR_DIR)/trc.gds: $(PNR_STAMPS)/gds.sha256
	cp $(PNR_DIR)/trc.def $(PNR_RESULTS)/6_final.def
	$(PNR_FLOW) do-gds
	cp $(PNR_RESULTS)/6_final.gds $@

# LEF abstract and Liberty at SS and FF, each corner in a session of its own
lef liberty: $(PNR_DIR)/trc.lef
$(PNR_DIR)/trc.lef: $(PNR_STAMPS)/views.sha256
	grep -v set_driving_cell $(PNR_SDC) > $(PNR_DIR)/trc_views.sdc
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner VIEW_SDC=$(abspath $(PNR_DIR)/trc_views.sdc) \
	    $(PNR_RUN) $(PNR_SCRIPTS)/views.tcl || exit 1; \
	done

# layout picture for the README
pnr-picture: $(PNR_DIR)/trc.png
$(PNR_DIR)/trc.png: $(PNR_DIR)/trc.def
	QT_QPA_PLATFORM=offscreen DEF_IN=$(abspath $<) PNG_OUT=$(abspath $@) \
	  TRC_PLATFORM=$(abspath $(PNR_PLATFORM)) $(OPENROAD_GUI) -exit -no_init $(PNR_SCRIPTS)/picture.tcl

pnr-clean-stamps:
	rm -rf $(PNR_STAMPS)
