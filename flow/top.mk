include $(ROOT)/flow/top.vars

TOP_BUILD := $(BUILD)/silverbell_icf
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_LOGS := $(TOP_BUILD)/logs
TOP_RTL ?= $(sort $(wildcard $(ROOT)/rtl/*.sv))
export TOP_SDC := $(ROOT)/constraints/silverbell_icf.func.sdc

# partition views
# the partitions are hard macros at this level: their placed abstract and timing views
TOP_VIEWS ?= $(BUILD)/icf_partition/views
export TOP_PARTITION_LEF := $(TOP_VIEWS)/icf_partition.lef
export TOP_PARTITION_SLOW_LIB := $(TOP_VIEWS)/icf_partition.slow.lib
ifeq ($(TOP_VIEWS),$(BUILD)/icf_partition/views)
$(TOP_PARTITION_LEF) $(TOP_PARTITION_SLOW_LIB): views-partition
endif

# content keys
# each key holds the text of the stage's inputs and settings and the key of the stage before
TOP_SETTINGS := $(foreach name,$(filter KIT_% TOP_% DONT_USE_CELLS TIE_CELLS SYNTH_LIBS,$(.VARIABLES)),$(name)=$($(name)))
SYNTH_TOP_KEY := $(call content_key,$(TOP_RTL) $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk $(TOP_SDC) $(TOP_PARTITION_SLOW_LIB),$(TOP_SETTINGS))
FLOORPLAN_TOP_KEY := $(call content_key,$(addprefix $(ROOT)/flow/,common.tcl top_setup.tcl top_floorplan.tcl top_pdn.tcl top.vars) $(TOP_PARTITION_LEF),$(SYNTH_TOP_KEY))
PLACE_TOP_KEY := $(call content_key,$(addprefix $(ROOT)/flow/,top_place.tcl top_report.tcl top_picture.tcl),$(FLOORPLAN_TOP_KEY))

# synthesis
# the partition is a black box, linked to its slow timing view
$(TOP_STAMPS)/synth.$(SYNTH_TOP_KEY): export THREADS = $(TOP_THREADS)
$(TOP_STAMPS)/synth.$(SYNTH_TOP_KEY): export SYNTH_RTL = $(TOP_RTL)
$(TOP_STAMPS)/synth.$(SYNTH_TOP_KEY): export SYNTH_SDC = $(TOP_SDC)
$(TOP_STAMPS)/synth.$(SYNTH_TOP_KEY): export SYNTH_BLACKBOXES = icf_partition
$(TOP_STAMPS)/synth.$(SYNTH_TOP_KEY): export SYNTH_KEEP_MODULES = icf_clock_gate icf_clamp icf_sync icf_reset_sync
$(TOP_STAMPS)/synth.$(SYNTH_TOP_KEY): export SYNTH_MACRO_LIBS = $(TOP_PARTITION_SLOW_LIB)
$(TOP_STAMPS)/synth.$(SYNTH_TOP_KEY): export SYNTH_RESETS =
$(TOP_STAMPS)/synth.$(SYNTH_TOP_KEY): | $(TOP_PARTITION_LEF) $(TOP_PARTITION_SLOW_LIB)
	mkdir -p $(TOP_STAMPS) $(TOP_LOGS)
	rm -f $(TOP_STAMPS)/synth.*
	$(call synthesize,silverbell_icf,$(TOP_BUILD)/1_synth.v,$(TOP_LOGS)/1_synth.log)
	touch $@

# floorplan, pins, taps and power grid
$(TOP_STAMPS)/floorplan.$(FLOORPLAN_TOP_KEY): export STAGE_DIR = $(TOP_BUILD)
$(TOP_STAMPS)/floorplan.$(FLOORPLAN_TOP_KEY): $(TOP_STAMPS)/synth.$(SYNTH_TOP_KEY)
	rm -f $(TOP_STAMPS)/floorplan.*
	STAGE_INPUT=$(TOP_BUILD)/1_synth.v $(call layout_stage,$(ROOT)/flow/top_floorplan.tcl,$(TOP_LOGS)/2_1_floorplan.log)
	STAGE_INPUT=$(TOP_BUILD)/2_1_floorplan.odb $(call layout_stage,$(ROOT)/flow/top_pdn.tcl,$(TOP_LOGS)/2_2_pdn.log)
	touch $@

# placement with timing repair at the slow corner, and a picture
$(TOP_STAMPS)/place.$(PLACE_TOP_KEY): export STAGE_DIR = $(TOP_BUILD)
$(TOP_STAMPS)/place.$(PLACE_TOP_KEY): export STAGE_INPUT = $(TOP_BUILD)/2_2_pdn.odb
$(TOP_STAMPS)/place.$(PLACE_TOP_KEY): export PICTURE_DEF = $(TOP_BUILD)/3_place.def
$(TOP_STAMPS)/place.$(PLACE_TOP_KEY): export PICTURE = $(TOP_BUILD)/placed.png
$(TOP_STAMPS)/place.$(PLACE_TOP_KEY): $(TOP_STAMPS)/floorplan.$(FLOORPLAN_TOP_KEY)
	rm -f $(TOP_STAMPS)/place.*
	$(call layout_stage,$(ROOT)/flow/top_place.tcl,$(TOP_LOGS)/3_place.log)
	STAGE_INPUT=$(TOP_BUILD)/3_place.odb $(call layout_stage,$(ROOT)/flow/top_report.tcl,$(TOP_LOGS)/3_report.log)
	$(call draw,$(ROOT)/flow/top_picture.tcl,$(TOP_LOGS)/3_picture.log)
	touch $@

synth-top: $(TOP_STAMPS)/synth.$(SYNTH_TOP_KEY)
floorplan-top: $(TOP_STAMPS)/floorplan.$(FLOORPLAN_TOP_KEY)
place-top: $(TOP_STAMPS)/place.$(PLACE_TOP_KEY)

.PHONY: synth-top floorplan-top place-top
