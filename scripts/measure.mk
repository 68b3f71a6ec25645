# figures of the layouts that the sign-off command does not measure, and flat timing across the hierarchy
# each target prints one FIGURE line per figure and writes a JSON under build/measure
MEASURE_DIR ?= $(BUILD)/measure
MEASURE_THREADS ?= 2
MEASURE_TIMEOUT ?= 1800

# latest layout of each level, the database written last
MEASURE_PARTITION_DB ?= $(shell ls -t $(BUILD)/icf_partition/[3-6]_*.odb 2>/dev/null | head -1)
MEASURE_TOP_DB ?= $(shell ls -t $(BUILD)/silverbell_icf/[3-6]_*.odb 2>/dev/null | head -1)
MEASURE_PARTITION_DEF ?= $(MEASURE_PARTITION_DB:.odb=.def)
MEASURE_TOP_DEF ?= $(MEASURE_TOP_DB:.odb=.def)

# netlist, parasitics and chain order of each level's latest database
# routed databases are extracted, the others get wires estimated from their global routes or placement
VIEW_ALLOW_FAULTS ?= 0
views_parasitics = $(if $(filter 6_%,$(notdir $(1))),extract,$(if $(filter 5_%,$(notdir $(1))),global_routing,placement))

measure_views = mkdir -p $(MEASURE_DIR)/views && test -s $(1) || { echo "no layout database $(1)"; exit 1; }; \
	VIEW_WIRE_LAYERS="$(4)" VIEW_DB=$(1) VIEW_NETLIST=$(MEASURE_DIR)/views/$(2).v VIEW_SPEF=$(MEASURE_DIR)/views/$(2).spef \
	VIEW_PARASITICS=$(call views_parasitics,$(1)) VIEW_EXTRA_LIBS="$(3)" VIEW_THREADS=$(MEASURE_THREADS) \
	VIEW_LEVEL=$(2) VIEW_CHAINS=$(MEASURE_DIR)/views/$(2)_scan_chains.txt VIEW_ALLOW_FAULTS=$(VIEW_ALLOW_FAULTS) \
	timeout $(MEASURE_TIMEOUT) $(call layout_stage,$(ROOT)/scripts/layout_views.tcl,$(MEASURE_DIR)/views/$(2).log) \
	|| { tail -20 $(MEASURE_DIR)/views/$(2).log; exit 1; }; \
	grep '^views:' $(MEASURE_DIR)/views/$(2).log

views-partition-layout:
	@$(call measure_views,$(MEASURE_PARTITION_DB),partition,)

views-top-layout:
	@$(call measure_views,$(MEASURE_TOP_DB),top,$(TOP_PARTITION_SLOW_LIB),M4 M5)

.PHONY: views-partition-layout views-top-layout

# flat timing
# the inputs default to the views above; a sign-off run folder gives its own as
# FLAT_PARTITION_RUN=DIR and FLAT_TOP_RUN=DIR (OUT/layout/final.v and OUT/parasitics/CORNER.spef)
FLAT_PARTITION_RUN ?=
FLAT_TOP_RUN ?=
flat_netlist = $(if $(1),$(1)/OUT/layout/final.v,$(MEASURE_DIR)/views/$(2).v)
flat_spef = $(if $(1),$(1)/OUT/parasitics/$(3).spef,$(MEASURE_DIR)/views/$(2).spef)

# every clock is propagated once the top's clock tree is built, and ideal before
FLAT_PROPAGATE ?= $(if $(filter 4_% 5_% 6_%,$(notdir $(MEASURE_TOP_DB))),all,ideal)

# $(call flat_timing,CORNER,NAME,TOP_SPEF): NAME names the log and JSON, TOP_SPEF replaces the top's parasitics
flat_top_spef = $(if $(3),$(3),$(call flat_spef,$(FLAT_TOP_RUN),top,$(1)))

flat_timing = mkdir -p $(MEASURE_DIR) && \
	for input in $(call flat_netlist,$(FLAT_PARTITION_RUN),partition) $(call flat_netlist,$(FLAT_TOP_RUN),top) \
		$(call flat_spef,$(FLAT_PARTITION_RUN),partition,$(1)) $(flat_top_spef); do \
		test -s $$input || { echo "flat timing: no input $$input"; exit 1; }; \
	done; \
	FLAT_CORNER=$(1) FLAT_THREADS=$(MEASURE_THREADS) FLAT_PROPAGATE=$(FLAT_PROPAGATE) \
	FLAT_PARTITION_NETLIST=$(call flat_netlist,$(FLAT_PARTITION_RUN),partition) \
	FLAT_TOP_NETLIST=$(call flat_netlist,$(FLAT_TOP_RUN),top) \
	FLAT_PARTITION_SPEF=$(call flat_spef,$(FLAT_PARTITION_RUN),partition,$(1)) FLAT_TOP_SPEF=$(flat_top_spef) \
	FLAT_SDC=$(ROOT)/constraints/silverbell_icf.func.sdc \
	timeout $(MEASURE_TIMEOUT) $(call layout_stage,$(ROOT)/scripts/flat_timing.tcl,$(MEASURE_DIR)/$(2).log) \
	|| { tail -20 $(MEASURE_DIR)/$(2).log; exit 1; }; \
	python3 $(ROOT)/scripts/check_flat_timing.py --log $(MEASURE_DIR)/$(2).log --json $(MEASURE_DIR)/$(2).json --corner $(1)

# the views of the newest databases are written first, for a level that no sign-off run folder gives
FLAT_VIEWS = $(if $(FLAT_PARTITION_RUN),,views-partition-layout) $(if $(FLAT_TOP_RUN),,views-top-layout)

flat-timing-slow: $(FLAT_VIEWS)
	@$(call flat_timing,slow,flat_timing_slow)

flat-timing-fast: $(FLAT_VIEWS)
	@$(call flat_timing,fast,flat_timing_fast)

flat-timing: flat-timing-slow flat-timing-fast

# flat timing must fail on a top SPEF that lacks the parasitics of every tenth net
flat-timing-selftest: $(FLAT_VIEWS)
	@mkdir -p $(MEASURE_DIR)/selftest
	@sed -f tests/cases/spef_without_nets.sed $(call flat_spef,$(FLAT_TOP_RUN),top,slow) > $(MEASURE_DIR)/selftest/top_without_nets.spef
	@! ( $(call flat_timing,slow,selftest/flat_timing_without_nets,$(MEASURE_DIR)/selftest/top_without_nets.spef) ) \
		> $(MEASURE_DIR)/selftest/flat_timing.out 2>&1
	@grep -q '^FAIL flat_unannotated_nets: [1-9]' $(MEASURE_DIR)/selftest/flat_timing.out
	@echo "flat-timing-selftest: flat timing fails on a top SPEF that lacks some nets"

.PHONY: flat-timing flat-timing-slow flat-timing-fast flat-timing-selftest

# layout figures
# utilization, channels and strips come from the floorplan check, the threshold mix and supply rails from
# the layout measurement, each on the level's latest DEF; wire length per layer needs a routed DEF
MEASURE_PARTITION_ROUTED_DEF ?= $(BUILD)/icf_partition/6_final.def
MEASURE_TOP_ROUTED_DEF ?= $(BUILD)/silverbell_icf/6_final.def

measure_floorplan = mkdir -p $(MEASURE_DIR) && \
	python3 $(ROOT)/scripts/check_floorplan.py --level $(1) --def $(2) --lef $(3) --settings $(4) \
		--json $(MEASURE_DIR)/floorplan_$(1).json

measure_layout = mkdir -p $(MEASURE_DIR) && \
	python3 $(ROOT)/scripts/measure_layout.py --level $(1) --def $(2) --lef $(3) --json $(MEASURE_DIR)/$(4).json $(5)

measure-partition:
	@test -s $(MEASURE_PARTITION_DEF) || { echo "no partition DEF $(MEASURE_PARTITION_DEF)"; exit 1; }
	@echo "measure: $(MEASURE_PARTITION_DEF)"
	@$(call measure_floorplan,partition,$(MEASURE_PARTITION_DEF),$(KIT_LEFS),flow/partition.vars)
	@$(call measure_layout,partition,$(MEASURE_PARTITION_DEF),$(KIT_LEFS),layout_partition,)

measure-top:
	@test -s $(MEASURE_TOP_DEF) || { echo "no top DEF $(MEASURE_TOP_DEF)"; exit 1; }
	@echo "measure: $(MEASURE_TOP_DEF)"
	@$(call measure_floorplan,top,$(MEASURE_TOP_DEF),$(KIT_LEFS) $(TOP_PARTITION_LEF),flow/top.vars)
	@$(call measure_layout,top,$(MEASURE_TOP_DEF),$(KIT_LEFS) $(TOP_PARTITION_LEF),layout_top,)

measure-layers:
	@$(call measure_layout,partition,$(MEASURE_PARTITION_ROUTED_DEF),$(KIT_LEFS),layers_partition,--layers)
	@$(call measure_layout,top,$(MEASURE_TOP_ROUTED_DEF),$(KIT_LEFS) $(TOP_PARTITION_LEF),layers_top,--layers)

# the layout measurement must fail on bad inputs: a top DEF with partition 3 on VDD, a partition DEF
# with every cell turned to SLVT, and a routed partition DEF with signal wires on M6
MEASURE_SELFTEST_DIR = $(MEASURE_DIR)/selftest

measure_bad = sed -f tests/cases/$(1).sed $(2) > $(MEASURE_SELFTEST_DIR)/$(1).def && \
	! cmp -s $(2) $(MEASURE_SELFTEST_DIR)/$(1).def || { echo "measure-selftest: $(1) changed nothing"; exit 1; }; \
	! ( $(call measure_layout,$(3),$(MEASURE_SELFTEST_DIR)/$(1).def,$(4),selftest/$(1),$(5)) ) \
		> $(MEASURE_SELFTEST_DIR)/$(1).out 2>&1 && grep -q '$(6)' $(MEASURE_SELFTEST_DIR)/$(1).out \
	|| { cat $(MEASURE_SELFTEST_DIR)/$(1).out; exit 1; }

measure-selftest:
	@mkdir -p $(MEASURE_SELFTEST_DIR)
	@$(call measure_bad,layout_partition_on_vdd,$(MEASURE_TOP_DEF),top,$(KIT_LEFS) $(TOP_PARTITION_LEF),,^FAIL rails: 1 instances on another supply)
	@echo "measure-selftest: the rail check fails with partition 3 on VDD"
	@$(call measure_bad,layout_all_slvt,$(MEASURE_PARTITION_DEF),partition,$(KIT_LEFS),,^FAIL slvt_share: 100.0%)
	@echo "measure-selftest: the threshold mix fails with every cell SLVT"
	@$(call measure_bad,layout_wire_on_m6,$(MEASURE_PARTITION_ROUTED_DEF),partition,$(KIT_LEFS),--layers,^FAIL signal_layers: signal wires up to M6)
	@echo "measure-selftest: the layer use fails with signal wires on M6 in the partition"

.PHONY: measure-partition measure-top measure-layers measure-selftest
