include $(ROOT)/flow/top.vars
# the ECO stage's own settings, keyed into that stage alone
include $(ROOT)/flow/top_eco.vars

TOP_BUILD := $(BUILD)/silverbell_icf
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_LOGS := $(TOP_BUILD)/logs
TOP_RTL ?= $(sort $(wildcard $(ROOT)/rtl/*.sv))
export TOP_SDC := $(ROOT)/constraints/silverbell_icf.func.sdc

# partition views
# the partitions are hard macros at this level: their placed abstract and timing views
TOP_VIEWS ?= $(BUILD)/icf_partition/views
export TOP_PARTITION_LEF_SOURCE := $(TOP_VIEWS)/icf_partition.lef
export TOP_PARTITION_SLOW_LIB := $(TOP_VIEWS)/icf_partition.slow.lib
export TOP_PARTITION_FAST_LIB := $(TOP_VIEWS)/icf_partition.fast.lib
ifeq ($(TOP_VIEWS),$(BUILD)/icf_partition/views)
$(TOP_PARTITION_LEF_SOURCE) $(TOP_PARTITION_SLOW_LIB) $(TOP_PARTITION_FAST_LIB): views-partition
endif

# partition abstract for the top
# a copy of the partition's abstract whose pin layer is unblocked along the pin edges, so that wires can
# reach the pins; every top stage, the GDS and sign-off read this copy
# the copy is made again when the content of the partition's abstract or of the script changes, not their dates
export TOP_PARTITION_LEF := $(TOP_BUILD)/icf_partition.lef
ABSTRACT_TOP_KEY := $(call content_key,$(ROOT)/flow/top_abstract.tcl $(TOP_PARTITION_LEF_SOURCE),)
$(TOP_STAMPS)/abstract.%: | $(TOP_PARTITION_LEF_SOURCE)
	mkdir -p $(TOP_STAMPS)
	rm -f $(TOP_STAMPS)/abstract.*
	$(call layout_stage,$(ROOT)/flow/top_abstract.tcl,$(TOP_BUILD)/abstract.log)
	touch $@

# partition layout
# the routed partition's own GDS, placed once for each instance in the merged GDS
TOP_PARTITION_GDS ?= $(BUILD)/icf_partition/6_final.gds

# content keys
# each key holds the text of the stage's inputs and settings and the key of the stage before
# synthesis reads only the kit's settings; the layout's own settings join the key at the floorplan
SYNTH_TOP_SETTINGS := $(foreach name,$(filter KIT_% DONT_USE_CELLS TIE_CELLS SYNTH_LIBS TOP_THREADS,$(.VARIABLES)),$(name)=$($(name)))
# the partition's layout enters the GDS stage's key alone, so that naming another one redoes only the merge
TOP_SETTINGS := $(foreach name,$(filter-out TOP_PARTITION_GDS,$(filter KIT_% TOP_% DONT_USE_CELLS TIE_CELLS SYNTH_LIBS,$(.VARIABLES))),$(name)=$($(name)))
SYNTH_TOP_KEY := $(call content_key,$(TOP_RTL) $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk $(TOP_SDC) $(TOP_PARTITION_SLOW_LIB),$(SYNTH_TOP_SETTINGS))
FLOORPLAN_TOP_KEY := $(call content_key,$(addprefix $(ROOT)/flow/,common.tcl top_setup.tcl partition_scan.tcl top_scan.tcl top_abstract.tcl top_lanes.tcl top_floorplan.tcl top_pdn.tcl top.vars) $(TOP_PARTITION_LEF_SOURCE) $(LAYOUT_HOOKS),$(SYNTH_TOP_KEY) $(TOP_SETTINGS))
PLACE_TOP_KEY := $(call content_key,$(addprefix $(ROOT)/flow/,top_place.tcl top_lanes.tcl top_buses.tcl top_ports.tcl top_threshold.tcl top_report.tcl top_picture.tcl top_nets.tcl),$(FLOORPLAN_TOP_KEY))
CTS_TOP_KEY := $(call content_key,$(addprefix $(ROOT)/flow/,top_corners.tcl top_threshold.tcl top_cts.tcl top_clock_balance.tcl top_scan.tcl partition_scan.tcl top_nets.tcl) $(TOP_PARTITION_FAST_LIB),$(PLACE_TOP_KEY))
GROUTE_TOP_KEY := $(call content_key,$(addprefix $(ROOT)/flow/,top_groute.tcl top_nets.tcl top_picture.tcl),$(CTS_TOP_KEY))
ROUTE_TOP_KEY := $(call content_key,$(addprefix $(ROOT)/flow/,top_route.tcl top_nets.tcl),$(GROUTE_TOP_KEY))
ECO_SETTINGS := $(foreach name,$(filter ECO_% EXTRACT_EXE,$(.VARIABLES)),$(name)=$($(name)))
ECO_TOP_KEY := $(call content_key,$(addprefix $(ROOT)/flow/,top_eco.tcl top_eco.vars top_clock_balance.tcl top_clock_trim.tcl open_extract.tcl top_ports.tcl top_scan.tcl top_threshold.tcl top_nets.tcl top_picture.tcl),$(ROUTE_TOP_KEY) $(ECO_SETTINGS))
GDS_TOP_KEY := $(call content_key,$(ROOT)/flow/top_gds.py $(wildcard $(TOP_PARTITION_GDS)),$(ECO_TOP_KEY) $(TOP_PARTITION_GDS))

# synthesis
# the partition is a black box, linked to its slow timing view
$(TOP_STAMPS)/synth.$(SYNTH_TOP_KEY): export THREADS = $(TOP_THREADS)
$(TOP_STAMPS)/synth.$(SYNTH_TOP_KEY): export SYNTH_RTL = $(TOP_RTL)
$(TOP_STAMPS)/synth.$(SYNTH_TOP_KEY): export SYNTH_SDC = $(TOP_SDC)
$(TOP_STAMPS)/synth.$(SYNTH_TOP_KEY): export SYNTH_BLACKBOXES = icf_partition
$(TOP_STAMPS)/synth.$(SYNTH_TOP_KEY): export SYNTH_KEEP_MODULES = icf_clock_gate icf_clamp icf_sync icf_reset_sync
$(TOP_STAMPS)/synth.$(SYNTH_TOP_KEY): export SYNTH_MACRO_LIBS = $(TOP_PARTITION_SLOW_LIB)
$(TOP_STAMPS)/synth.$(SYNTH_TOP_KEY): export SYNTH_RESETS =
$(TOP_STAMPS)/synth.$(SYNTH_TOP_KEY): | $(TOP_PARTITION_LEF_SOURCE) $(TOP_PARTITION_SLOW_LIB)
	mkdir -p $(TOP_STAMPS) $(TOP_LOGS)
	rm -f $(TOP_STAMPS)/synth.*
	$(call synthesize,silverbell_icf,$(TOP_BUILD)/1_synth.v,$(TOP_LOGS)/1_synth.log)
	touch $@

# floorplan, pins, taps and power grid
$(TOP_STAMPS)/floorplan.$(FLOORPLAN_TOP_KEY): export STAGE_DIR = $(TOP_BUILD)
$(TOP_STAMPS)/floorplan.$(FLOORPLAN_TOP_KEY): $(TOP_STAMPS)/synth.$(SYNTH_TOP_KEY) | $(TOP_STAMPS)/abstract.$(ABSTRACT_TOP_KEY)
	rm -f $(TOP_STAMPS)/floorplan.*
	STAGE_INPUT=$(TOP_BUILD)/1_synth.v $(call layout_stage,$(ROOT)/flow/top_floorplan.tcl,$(TOP_LOGS)/2_1_floorplan.log)
	STAGE_INPUT=$(TOP_BUILD)/2_1_floorplan.odb $(call layout_stage,$(ROOT)/flow/top_pdn.tcl,$(TOP_LOGS)/2_2_pdn.log)
	touch $@

# placement with timing repair at the slow corner, and a picture
$(TOP_STAMPS)/place.$(PLACE_TOP_KEY): export STAGE_DIR = $(TOP_BUILD)
$(TOP_STAMPS)/place.$(PLACE_TOP_KEY): export STAGE_INPUT = $(TOP_BUILD)/2_2_pdn.odb
$(TOP_STAMPS)/place.$(PLACE_TOP_KEY): $(TOP_STAMPS)/floorplan.$(FLOORPLAN_TOP_KEY)
	rm -f $(TOP_STAMPS)/place.*
	$(call layout_stage,$(ROOT)/flow/top_place.tcl,$(TOP_LOGS)/3_place.log)
	STAGE_INPUT=$(TOP_BUILD)/3_place.odb $(call layout_stage,$(ROOT)/flow/top_report.tcl,$(TOP_LOGS)/3_report.log)
	STAGE_INPUT=$(TOP_BUILD)/3_place.odb PICTURE=$(TOP_BUILD)/placed.png \
		$(call layout_stage,$(ROOT)/flow/top_picture.tcl,$(TOP_LOGS)/3_picture.log)
	touch $@

# clock trees, then setup and hold repair on the built trees
$(TOP_STAMPS)/cts.$(CTS_TOP_KEY): export STAGE_DIR = $(TOP_BUILD)
$(TOP_STAMPS)/cts.$(CTS_TOP_KEY): export STAGE_INPUT = $(TOP_BUILD)/3_place.odb
$(TOP_STAMPS)/cts.$(CTS_TOP_KEY): $(TOP_STAMPS)/place.$(PLACE_TOP_KEY)
	rm -f $(TOP_STAMPS)/cts.*
	$(call layout_stage,$(ROOT)/flow/top_cts.tcl,$(TOP_LOGS)/4_cts.log)
	touch $@

# global route with repair on its wires, and a picture of the buses' routes
$(TOP_STAMPS)/groute.$(GROUTE_TOP_KEY): export STAGE_DIR = $(TOP_BUILD)
$(TOP_STAMPS)/groute.$(GROUTE_TOP_KEY): export STAGE_INPUT = $(TOP_BUILD)/4_cts.odb
$(TOP_STAMPS)/groute.$(GROUTE_TOP_KEY): $(TOP_STAMPS)/cts.$(CTS_TOP_KEY)
	rm -f $(TOP_STAMPS)/groute.*
	$(call layout_stage,$(ROOT)/flow/top_groute.tcl,$(TOP_LOGS)/5_1_groute.log)
	STAGE_INPUT=$(TOP_BUILD)/5_1_groute.odb PICTURE=$(TOP_BUILD)/groute.png \
		$(call layout_stage,$(ROOT)/flow/top_picture.tcl,$(TOP_LOGS)/5_1_picture.log)
	touch $@

# detailed route
$(TOP_STAMPS)/route.$(ROUTE_TOP_KEY): export STAGE_DIR = $(TOP_BUILD)
$(TOP_STAMPS)/route.$(ROUTE_TOP_KEY): export STAGE_INPUT = $(TOP_BUILD)/5_1_groute.odb
$(TOP_STAMPS)/route.$(ROUTE_TOP_KEY): $(TOP_STAMPS)/groute.$(GROUTE_TOP_KEY)
	rm -f $(TOP_STAMPS)/route.*
	$(call layout_stage,$(ROOT)/flow/top_route.tcl,$(TOP_LOGS)/5_2_route.log)
	touch $@

# ECO stage: timing repair on the extracted routes, the router's last markers, fill, the final
# database with its netlist, chain order and parasitics, and a picture
$(TOP_STAMPS)/eco.$(ECO_TOP_KEY): export STAGE_DIR = $(TOP_BUILD)
$(TOP_STAMPS)/eco.$(ECO_TOP_KEY): export STAGE_INPUT = $(TOP_BUILD)/5_2_route.odb
$(TOP_STAMPS)/eco.$(ECO_TOP_KEY): export EXTRACT_EXE := $(EXTRACT_EXE)
$(TOP_STAMPS)/eco.$(ECO_TOP_KEY): $(TOP_STAMPS)/route.$(ROUTE_TOP_KEY)
	rm -f $(TOP_STAMPS)/eco.*
	$(call layout_stage,$(ROOT)/flow/top_eco.tcl,$(TOP_LOGS)/6_eco.log)
	STAGE_INPUT=$(TOP_BUILD)/6_final.odb PICTURE=$(TOP_BUILD)/routed.png \
		$(call layout_stage,$(ROOT)/flow/top_picture.tcl,$(TOP_LOGS)/6_picture.log)
	touch $@

# GDS
# the routed DEF with the kit's cell layouts and the partition's own layout; the kit has no layout of its
# memories, which stay empty cells
TOP_CELL_GDS = $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(TOP_STAMPS)/gds.$(GDS_TOP_KEY): $(TOP_STAMPS)/eco.$(ECO_TOP_KEY) | $(TOP_PARTITION_GDS)
	rm -f $(TOP_STAMPS)/gds.*
	$(STREAM_EXE) -zz -rd design=$(TOP_BUILD)/6_final.def -rd out=$(TOP_BUILD)/6_final.gds \
		-rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(TOP_PARTITION_LEF)" \
		-rd cells="$(TOP_CELL_GDS) $(TOP_PARTITION_GDS)" -rd empty='fakeram.*' \
		-r $(ROOT)/flow/top_gds.py > $(TOP_LOGS)/6_gds.log 2>&1
	touch $@

synth-top: $(TOP_STAMPS)/synth.$(SYNTH_TOP_KEY)
floorplan-top: $(TOP_STAMPS)/floorplan.$(FLOORPLAN_TOP_KEY)
place-top: $(TOP_STAMPS)/place.$(PLACE_TOP_KEY)
cts-top: $(TOP_STAMPS)/cts.$(CTS_TOP_KEY)
groute-top: $(TOP_STAMPS)/groute.$(GROUTE_TOP_KEY)
route-top: $(TOP_STAMPS)/route.$(ROUTE_TOP_KEY)
eco-top: $(TOP_STAMPS)/eco.$(ECO_TOP_KEY)
gds-top: $(TOP_STAMPS)/gds.$(GDS_TOP_KEY)

.PHONY: synth-top floorplan-top place-top cts-top groute-top route-top eco-top gds-top
