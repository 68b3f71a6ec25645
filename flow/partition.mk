include $(ROOT)/flow/partition.vars

PARTITION_BUILD ?= $(BUILD)/icf_partition
PARTITION_STAMPS := $(PARTITION_BUILD)/stamps
PARTITION_LOGS := $(PARTITION_BUILD)/logs
PARTITION_RTL ?= $(sort $(wildcard $(ROOT)/rtl/*.sv))
PARTITION_FUNC_SDC := $(ROOT)/constraints/icf_partition.func.sdc
PARTITION_VIEW_STAGE ?= route

# content keys
# a stage runs again when the text of its inputs or settings changes, whatever the file dates say; each key
# also holds the key of the stage before. The build folder is left out, so a run keys alike wherever it lies
content_key = $(shell { cat $(1) /dev/null; printf '%s' '$(2)'; } | sha256sum | cut -c1-16)
PARTITION_SETTINGS := $(foreach name,$(filter-out PARTITION_BUILD PARTITION_STAMPS PARTITION_LOGS PARTITION_VIEW_%,$(filter KIT_% PARTITION_% DONT_USE_CELLS TIE_CELLS SYNTH_LIBS SYNTH_MACRO_LIBS THREADS,$(.VARIABLES))),$(name)=$($(name)))
SYNTH_PARTITION_KEY := $(call content_key,$(PARTITION_RTL) $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk $(PARTITION_FUNC_SDC),$(PARTITION_SETTINGS))
FLOORPLAN_PARTITION_KEY := $(call content_key,$(addprefix $(ROOT)/flow/,common.tcl partition_scan.tcl partition_floorplan.tcl partition_pdn.tcl partition.vars) $(LAYOUT_HOOKS),$(SYNTH_PARTITION_KEY))
PLACE_PARTITION_KEY := $(call content_key,$(addprefix $(ROOT)/flow/,partition_place.tcl),$(FLOORPLAN_PARTITION_KEY))
CTS_PARTITION_KEY := $(call content_key,$(addprefix $(ROOT)/flow/,partition_channels.tcl partition_cts.tcl),$(PLACE_PARTITION_KEY))
GROUTE_PARTITION_KEY := $(call content_key,$(addprefix $(ROOT)/flow/,partition_groute.tcl),$(CTS_PARTITION_KEY))
ROUTE_PARTITION_KEY := $(call content_key,$(addprefix $(ROOT)/flow/,partition_route.tcl),$(GROUTE_PARTITION_KEY))
ECO_PARTITION_KEY := $(call content_key,$(addprefix $(ROOT)/flow/,partition_eco.tcl),$(ROUTE_PARTITION_KEY))
VIEWS_PARTITION_KEY := $(call content_key,$(addprefix $(ROOT)/flow/,partition_views.tcl partition_picture.tcl),$(ECO_PARTITION_KEY) $(PARTITION_VIEW_STAGE))

export FLOW_DIR := $(ROOT)/flow
$(PARTITION_STAMPS)/%: export STAGE_DIR = $(PARTITION_BUILD)
$(PARTITION_STAMPS)/%: export PARTITION_SDC = $(PARTITION_FUNC_SDC)

# the top's targets export settings of their own, which make hands on to the partition stages that
# they need; these lines keep the partition's
$(PARTITION_STAMPS)/%: export THREADS = $(PARTITION_THREADS)
$(PARTITION_STAMPS)/%: export SYNTH_MACRO_LIBS = $(KIT_MACRO_LIBS)

# synthesis
$(PARTITION_STAMPS)/synth.$(SYNTH_PARTITION_KEY): export SYNTH_RTL = $(PARTITION_RTL)
$(PARTITION_STAMPS)/synth.$(SYNTH_PARTITION_KEY): export SYNTH_SDC = $(PARTITION_FUNC_SDC)
$(PARTITION_STAMPS)/synth.$(SYNTH_PARTITION_KEY): export SYNTH_BLACKBOXES =
$(PARTITION_STAMPS)/synth.$(SYNTH_PARTITION_KEY): export SYNTH_KEEP_MODULES =
$(PARTITION_STAMPS)/synth.$(SYNTH_PARTITION_KEY): export SYNTH_KEEP_IN_PLACE = $(PARTITION_KEEP_MODULES)
$(PARTITION_STAMPS)/synth.$(SYNTH_PARTITION_KEY): export SYNTH_RESETS = rst_n
$(PARTITION_STAMPS)/synth.$(SYNTH_PARTITION_KEY):
	mkdir -p $(PARTITION_STAMPS) $(PARTITION_LOGS)
	rm -f $(PARTITION_STAMPS)/synth.*
	$(call synthesize,icf_partition,$(PARTITION_BUILD)/1_synth.v,$(PARTITION_LOGS)/1_synth.log)
	touch $@

# floorplan, scan flops, macros, pins, taps and power grid
$(PARTITION_STAMPS)/floorplan.$(FLOORPLAN_PARTITION_KEY): export STAGE_INPUT = $(PARTITION_BUILD)/1_synth.v
$(PARTITION_STAMPS)/floorplan.$(FLOORPLAN_PARTITION_KEY): $(PARTITION_STAMPS)/synth.$(SYNTH_PARTITION_KEY)
	rm -f $(PARTITION_STAMPS)/floorplan.*
	$(call layout_stage,$(ROOT)/flow/partition_floorplan.tcl,$(PARTITION_LOGS)/2_floorplan.log)
	touch $@

# scan chains and placement with timing repair
$(PARTITION_STAMPS)/place.$(PLACE_PARTITION_KEY): export STAGE_INPUT = $(PARTITION_BUILD)/2_floorplan.odb
$(PARTITION_STAMPS)/place.$(PLACE_PARTITION_KEY): $(PARTITION_STAMPS)/floorplan.$(FLOORPLAN_PARTITION_KEY)
	rm -f $(PARTITION_STAMPS)/place.*
	$(call layout_stage,$(ROOT)/flow/partition_place.tcl,$(PARTITION_LOGS)/3_place.log)
	touch $@

# clock tree and repair of setup and hold
$(PARTITION_STAMPS)/cts.$(CTS_PARTITION_KEY): export STAGE_INPUT = $(PARTITION_BUILD)/3_place.odb
$(PARTITION_STAMPS)/cts.$(CTS_PARTITION_KEY): $(PARTITION_STAMPS)/place.$(PLACE_PARTITION_KEY)
	rm -f $(PARTITION_STAMPS)/cts.*
	$(call layout_stage,$(ROOT)/flow/partition_cts.tcl,$(PARTITION_LOGS)/4_cts.log)
	touch $@

# global route, repair on its wires and the congestion map
$(PARTITION_STAMPS)/groute.$(GROUTE_PARTITION_KEY): export STAGE_INPUT = $(PARTITION_BUILD)/4_cts.odb
$(PARTITION_STAMPS)/groute.$(GROUTE_PARTITION_KEY): $(PARTITION_STAMPS)/cts.$(CTS_PARTITION_KEY)
	rm -f $(PARTITION_STAMPS)/groute.*
	$(call layout_stage,$(ROOT)/flow/partition_groute.tcl,$(PARTITION_LOGS)/5_groute.log)
	touch $@

# detailed route, in calls of the router while its count of violations falls
$(PARTITION_STAMPS)/route.$(ROUTE_PARTITION_KEY): export STAGE_INPUT = $(PARTITION_BUILD)/5_groute.odb
$(PARTITION_STAMPS)/route.$(ROUTE_PARTITION_KEY): $(PARTITION_STAMPS)/groute.$(GROUTE_PARTITION_KEY)
	rm -f $(PARTITION_STAMPS)/route.*
	$(call layout_stage,$(ROOT)/flow/partition_route.tcl,$(PARTITION_LOGS)/6_1_route.log)
	touch $@

# ECO on the routed database: timing repair on extracted wires, the router's last violations, fill, and the
# final database, netlist, chain order, parasitics of each corner and GDS
# the cells' layouts are merged into the routed DEF; the macros have no layout in the kit and stay empty
$(PARTITION_STAMPS)/eco.$(ECO_PARTITION_KEY): export STAGE_INPUT = $(PARTITION_BUILD)/6_1_route.odb
$(PARTITION_STAMPS)/eco.$(ECO_PARTITION_KEY): export GDS_ALLOW_EMPTY = fakeram.*
$(PARTITION_STAMPS)/eco.$(ECO_PARTITION_KEY): $(PARTITION_STAMPS)/route.$(ROUTE_PARTITION_KEY)
	rm -f $(PARTITION_STAMPS)/eco.*
	$(call layout_stage,$(ROOT)/flow/partition_eco.tcl,$(PARTITION_LOGS)/6_2_eco.log)
	$(call stream_lyt,$(KIT_LYT),$(PARTITION_BUILD)/6_final.lyt,$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS),$(PARTITION_BUILD))
	$(call stream_gds,$(PARTITION_BUILD)/6_final.def,icf_partition,$(PARTITION_BUILD)/6_final.lyt,$(KIT_CELL_GDS),$(PARTITION_BUILD)/6_final.gds,$(PARTITION_LOGS)/6_gds.log)
	touch $@

# views of the partition for the top, and pictures
# each timing view is written in a session of its own, so that one corner's delays cannot leak into the other;
# until the partition routes, PARTITION_VIEW_STAGE = groute gives views of the globally routed database
PARTITION_VIEW_INPUT = $(if $(filter route,$(PARTITION_VIEW_STAGE)),6_final,5_groute)
PARTITION_VIEW_AFTER = $(if $(filter route,$(PARTITION_VIEW_STAGE)),eco.$(ECO_PARTITION_KEY),groute.$(GROUTE_PARTITION_KEY))
$(PARTITION_STAMPS)/views.$(VIEWS_PARTITION_KEY): export STAGE_INPUT = $(PARTITION_BUILD)/$(PARTITION_VIEW_INPUT).odb
$(PARTITION_STAMPS)/views.$(VIEWS_PARTITION_KEY): export VIEW_DIR = $(PARTITION_BUILD)/views
$(PARTITION_STAMPS)/views.$(VIEWS_PARTITION_KEY): export VIEW_STAGE = $(PARTITION_VIEW_STAGE)
$(PARTITION_STAMPS)/views.$(VIEWS_PARTITION_KEY): $(PARTITION_STAMPS)/$(PARTITION_VIEW_AFTER)
	rm -f $(PARTITION_STAMPS)/views.*
	mkdir -p $(PARTITION_BUILD)/views
	VIEW_CORNER=slow $(call layout_stage,$(ROOT)/flow/partition_views.tcl,$(PARTITION_LOGS)/7_views_slow.log)
	VIEW_CORNER=typical $(call layout_stage,$(ROOT)/flow/partition_views.tcl,$(PARTITION_LOGS)/7_views_typical.log)
	VIEW_CORNER=fast $(call layout_stage,$(ROOT)/flow/partition_views.tcl,$(PARTITION_LOGS)/7_views_fast.log)
	PICTURE_DEF=$(PARTITION_BUILD)/3_place.def PICTURE=$(PARTITION_BUILD)/placed.png PICTURE_WIRES=0 \
		$(call draw,$(ROOT)/flow/partition_picture.tcl,$(PARTITION_LOGS)/7_picture_placed.log)
	PICTURE_DEF=$(PARTITION_BUILD)/$(PARTITION_VIEW_INPUT).def PICTURE=$(PARTITION_BUILD)/routed.png PICTURE_WIRES=1 \
		$(call draw,$(ROOT)/flow/partition_picture.tcl,$(PARTITION_LOGS)/7_picture_routed.log)
	touch $@

synth-partition: $(PARTITION_STAMPS)/synth.$(SYNTH_PARTITION_KEY)
floorplan-partition: $(PARTITION_STAMPS)/floorplan.$(FLOORPLAN_PARTITION_KEY)
place-partition: $(PARTITION_STAMPS)/place.$(PLACE_PARTITION_KEY)
cts-partition: $(PARTITION_STAMPS)/cts.$(CTS_PARTITION_KEY)
groute-partition: $(PARTITION_STAMPS)/groute.$(GROUTE_PARTITION_KEY)
route-partition: $(PARTITION_STAMPS)/route.$(ROUTE_PARTITION_KEY)
eco-partition: $(PARTITION_STAMPS)/eco.$(ECO_PARTITION_KEY)
views-partition: $(PARTITION_STAMPS)/views.$(VIEWS_PARTITION_KEY)

.PHONY: synth-partition floorplan-partition place-partition cts-partition groute-partition route-partition eco-partition views-partition
