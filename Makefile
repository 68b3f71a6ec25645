# silverbell-icf build
#
# make synth-partition / place-partition / synth-top / place-top   layout stages
# make bench        testbench runs in the simulator
# make model        protocol models (outside CI)
# make check        the project's own checks
# make ci           what continuous integration runs
# make signoff      every level from a clean checkout, then sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
THREADS ?= 8

include tools/tools.mk
include flow/partition.mk
include flow/top.mk
include tb/bench.mk
include model/model.mk
include tools/equiv.mk

help:
	@sed -n 's/^# make /make /p' Makefile

.PHONY: help

# flow metrics
# unconstrained endpoints, macros, supplies, routing state and slack of a level's latest layout
PARTITION_LAST_ODB = $(lastword $(sort $(wildcard $(BUILD)/icf_partition/[3-9]_*.odb)))
TOP_LAST_ODB = $(lastword $(sort $(wildcard $(BUILD)/silverbell_icf/[3-9]_*.odb)))

metrics-partition:
	mkdir -p $(BUILD)/metrics
	METRICS_ODB=$(PARTITION_LAST_ODB) METRICS_SDC=$(ROOT)/constraints/icf_partition.func.sdc METRICS_EXTRA_LIBS= METRICS_EXTRA_FAST_LIBS= METRICS_WIRE_LAYERS= \
	METRICS_SUPPLIES="VDD VSS" METRICS_OUT=$(BUILD)/metrics/icf_partition.json \
	$(call layout_stage,$(ROOT)/flow/stage_metrics.tcl,$(BUILD)/metrics/icf_partition.log) || (tail -20 $(BUILD)/metrics/icf_partition.log; exit 1)
	cat $(BUILD)/metrics/icf_partition.json

metrics-top:
	mkdir -p $(BUILD)/metrics
	METRICS_ODB=$(TOP_LAST_ODB) METRICS_SDC=$(ROOT)/constraints/silverbell_icf.func.sdc METRICS_EXTRA_LIBS=$(TOP_PARTITION_SLOW_LIB) \
	METRICS_EXTRA_FAST_LIBS=$(TOP_PARTITION_FAST_LIB) METRICS_WIRE_LAYERS="M4 M5" \
	METRICS_SUPPLIES="VDD VDD_SW VSS" METRICS_OUT=$(BUILD)/metrics/silverbell_icf.json \
	$(call layout_stage,$(ROOT)/flow/stage_metrics.tcl,$(BUILD)/metrics/silverbell_icf.log) || (tail -20 $(BUILD)/metrics/silverbell_icf.log; exit 1)
	cat $(BUILD)/metrics/silverbell_icf.json

.PHONY: metrics-partition metrics-top

# own checks
# floorplan and scan targets of the placed levels, then the flow gate on each level's latest layout
KIT_LEFS = $(KIT_CELL_LEFS) $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_MACRO_LEFS)

check-floorplan:
	python3 scripts/check_floorplan.py --level partition --def $(BUILD)/icf_partition/3_place.def \
		--lef $(KIT_LEFS) --settings flow/partition.vars
	python3 scripts/check_floorplan.py --level top --def $(BUILD)/silverbell_icf/3_place.def \
		--lef $(KIT_LEFS) $(TOP_PARTITION_LEF) --settings flow/top.vars

# each own check must fail on its bad case
check-selftest:
	! python3 scripts/check_floorplan.py --level partition --def $(BUILD)/icf_partition/3_place.def \
		--lef $(KIT_LEFS) --settings tests/cases/floorplan_bad_partition.vars > $(BUILD)/selftest_floorplan.log
	grep -q "FAIL routing_layers" $(BUILD)/selftest_floorplan.log
	! python3 scripts/flow_gate.py --level icf_partition --metrics tests/cases/flow_metrics_bad.json \
		--log tests/cases/flow_log_unmatched.log > $(BUILD)/selftest_gate.log
	grep -q "FAIL icf_partition_flow_unmatched_constraints" $(BUILD)/selftest_gate.log
	! python3 scripts/flow_gate.py --level icf_partition --metrics tests/cases/flow_metrics_routed.json \
		--log /dev/null --drc tests/cases/router_violations_bad.txt > $(BUILD)/selftest_gate_drc.log
	grep -q "FAIL icf_partition_flow_router_violations: 3" $(BUILD)/selftest_gate_drc.log
	! python3 scripts/flow_gate.py --level icf_partition --metrics tests/cases/flow_metrics_routed.json \
		--log /dev/null > $(BUILD)/selftest_gate_nodrc.log
	grep -q "cannot run: the layout is routed" $(BUILD)/selftest_gate_nodrc.log

check-gate: metrics-partition metrics-top
	python3 scripts/flow_gate.py --level icf_partition --metrics $(BUILD)/metrics/icf_partition.json \
		--log $(BUILD)/metrics/icf_partition.log --drc $(BUILD)/icf_partition/router_violations.txt
	python3 scripts/flow_gate.py --level silverbell_icf --metrics $(BUILD)/metrics/silverbell_icf.json \
		--log $(BUILD)/metrics/silverbell_icf.log --drc $(BUILD)/silverbell_icf/router_violations.txt

check: check-floorplan check-selftest check-gate

# sign-off groups that need only the sources, and the early checks on the placed levels
SIGNOFF_FUNCTION ?= lock,design,bench,mutants
ci-function:
	signoff run signoff/icf_partition.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/ci/function_partition
	signoff run signoff/silverbell_icf.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/ci/function_top

ci-early:
	signoff run signoff/icf_partition.toml --early $(BUILD)/icf_partition/3_place.def --out $(BUILD)/ci/early_partition
	signoff run signoff/silverbell_icf.toml --early $(BUILD)/silverbell_icf/3_place.def --out $(BUILD)/ci/early_top

# the flow at full size, as far as each level goes: the partition through detailed route, its ECO stage
# and the views of its routed database, and the top through placement on those views
ci-flow:
	$(MAKE) views-partition
	$(MAKE) place-top

# the testbench's runs in the four-state simulator, and the project's own simulations and layout
# measurements that the flow's latest layouts support, each with its self test; a miss that
# signoff/pending lists is reported OPEN and does not fail the run
ci-own: bench-sim check-xprop check-xprop-netlist check-rail-off check-fill-latency sim-selftest \
	check-scan-partition measure-partition measure-top flat-timing flat-timing-selftest \
	check-rail-off-layout check-fill-latency-layout rail-off-layout-selftest

ci: ci-function ci-flow ci-early check ci-own equiv-partition equiv-top equiv-selftest

# every level built through its GDS, then the whole sign-off run of each; both runs are made, and the
# target fails if either does not sign off
# the top's GDS takes the partition's own, which the partition's ECO stage writes
ifeq ($(TOP_PARTITION_GDS),$(BUILD)/icf_partition/6_final.gds)
$(TOP_PARTITION_GDS): eco-partition
endif

signoff: gds-top
	status=0; \
	signoff run signoff/icf_partition.toml --out $(BUILD)/signoff/icf_partition || status=1; \
	signoff run signoff/silverbell_icf.toml --out $(BUILD)/signoff/silverbell_icf || status=1; \
	exit $$status

.PHONY: check check-floorplan check-selftest check-gate ci ci-function ci-early ci-flow ci-own signoff
include tools/sim.mk
include scripts/measure.mk
include tools/netlist_sim.mk
