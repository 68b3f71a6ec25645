include $(ROOT)/flow/partition.vars

PARTITION_BUILD := $(BUILD)/icf_partition
PARTITION_STAMPS := $(PARTITION_BUILD)/stamps
PARTITION_LOGS := $(PARTITION_BUILD)/logs
PARTITION_RTL ?= $(sort $(wildcard $(ROOT)/rtl/*.sv))
PARTITION_FUNC_SDC := $(ROOT)/constraints/icf_partition.func.sdc

# content keys
# a stage runs again when the text of its inputs or settings changes, whatever the file dates say; each key
# also holds the key of the stage before
content_key = $(shell { cat $(1) /dev/null; printf '%s' '$(2)'; } | sha256sum | cut -c1-16)
PARTITION_SETTINGS := $(foreach name,$(filter KIT_% PARTITION_% DONT_USE_CELLS TIE_CELLS SYNTH_LIBS SYNTH_MACRO_LIBS THREADS,$(.VARIABLES)),$(name)=$($(name)))
SYNTH_PARTITION_KEY := $(call content_key,$(PARTITION_RTL) $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk $(PARTITION_FUNC_SDC),$(PARTITION_SETTINGS))
FLOORPLAN_PARTITION_KEY := $(call content_key,$(addprefix $(ROOT)/flow/,common.tcl partition_floorplan.tcl partition_pdn.tcl partition.vars),$(SYNTH_PARTITION_KEY))
PLACE_PARTITION_KEY := $(call content_key,$(addprefix $(ROOT)/flow/,common.tcl partition_place.tcl),$(FLOORPLAN_PARTITION_KEY))
GROUTE_PARTITION_KEY := $(call content_key,$(addprefix $(ROOT)/flow/,common.tcl partition_groute.tcl),$(PLACE_PARTITION_KEY))
VIEWS_PARTITION_KEY := $(call content_key,$(addprefix $(ROOT)/flow/,common.tcl partition_views.tcl partition_picture.tcl),$(GROUTE_PARTITION_KEY))

export FLOW_DIR := $(ROOT)/flow
$(PARTITION_STAMPS)/%: export STAGE_DIR = $(PARTITION_BUILD)
$(PARTITION_STAMPS)/%: export PARTITION_SDC = $(PARTITION_FUNC_SDC)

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

# floorplan, macros, pins, taps and power grid
$(PARTITION_STAMPS)/floorplan.$(FLOORPLAN_PARTITION_KEY): export STAGE_INPUT = $(PARTITION_BUILD)/1_synth.v
$(PARTITION_STAMPS)/floorplan.$(FLOORPLAN_PARTITION_KEY): $(PARTITION_STAMPS)/synth.$(SYNTH_PARTITION_KEY)
	rm -f $(PARTITION_STAMPS)/floorplan.*
	$(call layout_stage,$(ROOT)/flow/partition_floorplan.tcl,$(PARTITION_LOGS)/2_floorplan.log)
	touch $@

# placement with timing repair
$(PARTITION_STAMPS)/place.$(PLACE_PARTITION_KEY): export STAGE_INPUT = $(PARTITION_BUILD)/2_floorplan.odb
$(PARTITION_STAMPS)/place.$(PLACE_PARTITION_KEY): $(PARTITION_STAMPS)/floorplan.$(FLOORPLAN_PARTITION_KEY)
	rm -f $(PARTITION_STAMPS)/place.*
	$(call layout_stage,$(ROOT)/flow/partition_place.tcl,$(PARTITION_LOGS)/3_place.log)
	touch $@

# global route for the congestion map
$(PARTITION_STAMPS)/groute.$(GROUTE_PARTITION_KEY): export STAGE_INPUT = $(PARTITION_BUILD)/3_place.odb
$(PARTITION_STAMPS)/groute.$(GROUTE_PARTITION_KEY): $(PARTITION_STAMPS)/place.$(PLACE_PARTITION_KEY)
	rm -f $(PARTITION_STAMPS)/groute.*
	$(call layout_stage,$(ROOT)/flow/partition_groute.tcl,$(PARTITION_LOGS)/4_groute.log)
	touch $@

# views for the top and a picture, after the global route has judged the placement
# each timing view is written in a session of its own, so that one corner's delays cannot leak into the other
$(PARTITION_STAMPS)/views.$(VIEWS_PARTITION_KEY): export STAGE_INPUT = $(PARTITION_BUILD)/3_place.odb
$(PARTITION_STAMPS)/views.$(VIEWS_PARTITION_KEY): export VIEW_DIR = $(PARTITION_BUILD)/views
$(PARTITION_STAMPS)/views.$(VIEWS_PARTITION_KEY): export PICTURE_DEF = $(PARTITION_BUILD)/3_place.def
$(PARTITION_STAMPS)/views.$(VIEWS_PARTITION_KEY): export PICTURE = $(PARTITION_BUILD)/placed.png
$(PARTITION_STAMPS)/views.$(VIEWS_PARTITION_KEY): $(PARTITION_STAMPS)/groute.$(GROUTE_PARTITION_KEY)
	rm -f $(PARTITION_STAMPS)/views.*
	mkdir -p $(PARTITION_BUILD)/views
	VIEW_CORNER=slow $(call layout_stage,$(ROOT)/flow/partition_views.tcl,$(PARTITION_LOGS)/5_views_slow.log)
	VIEW_CORNER=fast $(call layout_stage,$(ROOT)/flow/partition_views.tcl,$(PARTITION_LOGS)/5_views_fast.log)
	$(call draw,$(ROOT)/flow/partition_picture.tcl,$(PARTITION_LOGS)/5_picture.log)
	touch $@

synth-partition: $(PARTITION_STAMPS)/synth.$(SYNTH_PARTITION_KEY)
floorplan-partition: $(PARTITION_STAMPS)/floorplan.$(FLOORPLAN_PARTITION_KEY)
place-partition: $(PARTITION_STAMPS)/place.$(PLACE_PARTITION_KEY)
groute-partition: $(PARTITION_STAMPS)/groute.$(GROUTE_PARTITION_KEY)
views-partition: $(PARTITION_STAMPS)/views.$(VIEWS_PARTITION_KEY)

.PHONY: synth-partition floorplan-partition place-partition groute-partition views-partition
