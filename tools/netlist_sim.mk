# simulations of the latest layout netlists in the four-state simulator: scan shift through every chain of
# both levels, and the top's layout netlist with the rail switched off. Built and run under
# build/verification/netlist, each under a time limit
NETLIST_SIM_DIR ?= $(BUILD)/verification/netlist
NETLIST_SIM_THREADS ?= 2
NETLIST_SIM_TIMEOUT ?= 3600
NETLIST_SIM_SEED ?= 1
NETLIST_SIM_RUN = timeout $(NETLIST_SIM_TIMEOUT) $(SIM_EXE) sim --timescale 1ns/1ps --threads $(NETLIST_SIM_THREADS) \
	--build-threads $(NETLIST_SIM_THREADS) --seed $(NETLIST_SIM_SEED) -nospecify +incdir+$(ROOT)/tests

# the latest layout of each level
# the route stage's netlist and chain order when the level's newest database is its final one, and
# otherwise those that views-partition-layout and views-top-layout write from the newest database,
# which the targets below then run first
partition_final = $(filter 6_final.odb,$(notdir $(MEASURE_PARTITION_DB)))
top_final = $(filter 6_final.odb,$(notdir $(MEASURE_TOP_DB)))
SCAN_PARTITION_NETLIST ?= $(if $(partition_final),$(BUILD)/icf_partition/6_final.v,$(MEASURE_DIR)/views/partition.v)
SCAN_PARTITION_CHAINS ?= $(if $(partition_final),$(BUILD)/icf_partition/scan_chains.txt,$(MEASURE_DIR)/views/partition_scan_chains.txt)
SCAN_TOP_NETLIST ?= $(if $(top_final),$(BUILD)/silverbell_icf/6_final.v,$(MEASURE_DIR)/views/top.v)
SCAN_TOP_CHAINS ?= $(if $(top_final),$(BUILD)/silverbell_icf/scan_chains.txt,$(MEASURE_DIR)/views/top_scan_chains.txt)
RAIL_OFF_TOP_NETLIST ?= $(SCAN_TOP_NETLIST)

views_first = $(if $(filter $(MEASURE_DIR)/views/%,$(1)),$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory views-$(2)-layout || exit 1;)

# cell models
# the kit's models of the regular threshold voltage, and run-time copies renamed for the other two, which
# share the regular ones' primitives
netlist_cells = mkdir -p $(1)/cells && \
	for vt in L SL; do \
		cat $(SIM_CELLS_RVT) | sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
			> $(1)/cells/asap7sc7p5t_$$vt.v; \
	done
NETLIST_CELL_MODELS = $(addprefix -v ,$(SIM_CELLS_RVT)) -v $(1)/cells/asap7sc7p5t_L.v -v $(1)/cells/asap7sc7p5t_SL.v

# scan shift
# $(call scan_shift,LEVEL,DIR,SETUP_ARGUMENTS,SIM_ARGUMENTS): the setup writes the chain table and copies of
# the netlists without their unconnected cells; the run passes when the simulator exits 0 and the bench's
# last line of its own is CHECK PASS
scan_shift = mkdir -p $(2) && \
	python3 $(ROOT)/scripts/scan_shift_setup.py --level $(1) --out $(2) --seed $(NETLIST_SIM_SEED) $(3) \
		> $(2)/setup.log 2>&1; status=$$?; cat $(2)/setup.log; [ $$status -eq 0 ] || exit 1; \
	$(call netlist_cells,$(2)) && \
	printf '%s\n' $(SIM_CHECK_MODELS) $(2)/partition.v $(if $(filter top,$(1)),$(2)/top.v) \
		$(call NETLIST_CELL_MODELS,$(2)) tests/check_pkg.sv > $(2)/files.f && \
	$(NETLIST_SIM_RUN) +incdir+$(2) -f $(2)/files.f $(4) tests/check_scan_shift_tb.sv --top check_scan_shift_tb \
		> $(2)/sim.log 2>&1; status=$$?; \
	grep -E '^(CHECK|FAIL)' $(2)/sim.log | head -30; \
	[ $$status -eq 0 ] && $(call sim_check_passed,$(2)/sim.log) || { tail -5 $(2)/sim.log; exit 1; }

check-scan-partition:
	@$(call views_first,$(SCAN_PARTITION_NETLIST),partition) $(call scan_shift,partition,$(NETLIST_SIM_DIR)/scan_partition,--netlist $(SCAN_PARTITION_NETLIST) \
		--chains $(SCAN_PARTITION_CHAINS))

check-scan-top:
	@$(call views_first,$(SCAN_PARTITION_NETLIST),partition) $(call views_first,$(SCAN_TOP_NETLIST),top) \
	$(call scan_shift,top,$(NETLIST_SIM_DIR)/scan_top,--netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
		--partition-netlist $(SCAN_PARTITION_NETLIST) --partition-chains $(SCAN_PARTITION_CHAINS),+define+SCAN_TOP)

check-scan: check-scan-partition check-scan-top

.PHONY: check-scan check-scan-partition check-scan-top

# each scan check must fail on a bad input: a chain file that cannot be read, a chain file with two flops
# of every chain swapped, and a top whose test_mode reaches none of its loads, so that the bands' rail
# controls follow their scanned copies (DR-7)
SCAN_SELFTEST_DIR = $(NETLIST_SIM_DIR)/scan_selftest

scan-selftest:
	@$(call views_first,$(SCAN_PARTITION_NETLIST),partition) $(call views_first,$(SCAN_TOP_NETLIST),top) \
	mkdir -p $(SCAN_SELFTEST_DIR)
	@! python3 scripts/scan_shift_setup.py --level partition --netlist $(SCAN_PARTITION_NETLIST) \
		--chains tests/cases/scan_chains_unparsed.txt --out $(SCAN_SELFTEST_DIR)/unparsed > $(SCAN_SELFTEST_DIR)/unparsed.out 2>&1
	@grep -q '^ERROR .*scan_chains_unparsed.txt:3: unparsed line' $(SCAN_SELFTEST_DIR)/unparsed.out
	@echo "scan-selftest: the setup fails on an unparsed chain file"
	@awk -f tests/cases/scan_chains_swapped.awk $(SCAN_PARTITION_CHAINS) > $(SCAN_SELFTEST_DIR)/swapped_chains.txt
	@! ( $(call scan_shift,partition,$(SCAN_SELFTEST_DIR)/swapped,--netlist $(SCAN_PARTITION_NETLIST) \
		--chains $(SCAN_SELFTEST_DIR)/swapped_chains.txt) ) > $(SCAN_SELFTEST_DIR)/swapped.out 2>&1
	@grep -q '^CHECK scan_shift: [0-9]* flops read in place at shift [0-9]*, [1-9][0-9]* of them misplaced' $(SCAN_SELFTEST_DIR)/swapped.out
	@echo "scan-selftest: check-scan-partition fails on a chain file with two flops swapped"
	@test -s $(SCAN_TOP_NETLIST) || { echo "scan-selftest: no top netlist $(SCAN_TOP_NETLIST)"; exit 1; }
	@sed -f tests/cases/scan_top_test_mode_low.sed $(SCAN_TOP_NETLIST) > $(SCAN_SELFTEST_DIR)/test_mode_low.v
	@! ( $(call scan_shift,top,$(SCAN_SELFTEST_DIR)/test_mode_low,--netlist $(SCAN_SELFTEST_DIR)/test_mode_low.v \
		--chains $(SCAN_TOP_CHAINS) --partition-netlist $(SCAN_PARTITION_NETLIST) \
		--partition-chains $(SCAN_PARTITION_CHAINS),+define+SCAN_TOP) ) > $(SCAN_SELFTEST_DIR)/test_mode_low.out 2>&1
	@grep -q '^FAIL .*scan_out\[[0-9]\] after shift' $(SCAN_SELFTEST_DIR)/test_mode_low.out
	@echo "scan-selftest: check-scan-top fails when test_mode does not hold the bands in the rail-on state"

.PHONY: scan-selftest

# the rail switched off on the top's layout netlist
# the rail-off bench of the RTL runs on a copy of the netlist without its unconnected cells, with the
# partitions as their RTL beneath it
check-rail-off-layout:
	@$(call views_first,$(RAIL_OFF_TOP_NETLIST),top) test -s $(RAIL_OFF_TOP_NETLIST) || { echo "no top netlist $(RAIL_OFF_TOP_NETLIST)"; exit 1; }
	@mkdir -p $(NETLIST_SIM_DIR)/rail_off
	@grep -v -E '^\s*[A-Za-z_][A-Za-z0-9_]*\s+\\?\S+\s*\(\s*\)\s*;\s*$$' $(RAIL_OFF_TOP_NETLIST) > $(NETLIST_SIM_DIR)/rail_off/top.v
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-rail-off SIM_CHECK_DIR=$(NETLIST_SIM_DIR)/rail_off \
		SIM_TOP_NETLIST=$(NETLIST_SIM_DIR)/rail_off/top.v SIM_CHECK_THREADS=$(NETLIST_SIM_THREADS)

# fill latency on the top's layout netlist, the partitions as their RTL
check-fill-latency-layout:
	@$(call views_first,$(RAIL_OFF_TOP_NETLIST),top) test -s $(RAIL_OFF_TOP_NETLIST) || { echo "no top netlist $(RAIL_OFF_TOP_NETLIST)"; exit 1; }
	@mkdir -p $(NETLIST_SIM_DIR)/fill_latency
	@grep -v -E '^\s*[A-Za-z_][A-Za-z0-9_]*\s+\\?\S+\s*\(\s*\)\s*;\s*$$' $(RAIL_OFF_TOP_NETLIST) > $(NETLIST_SIM_DIR)/fill_latency/top.v
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-fill-latency SIM_CHECK_DIR=$(NETLIST_SIM_DIR)/fill_latency \
		SIM_TOP_NETLIST=$(NETLIST_SIM_DIR)/fill_latency/top.v SIM_CHECK_THREADS=$(NETLIST_SIM_THREADS)
	@python3 scripts/collect_figures.py --log $(NETLIST_SIM_DIR)/fill_latency/fill_latency.log \
		--json $(NETLIST_SIM_DIR)/fill_latency/fill_latency.json \
		--require fill_first_beat_latency_cycles fill_second_beat_latency_cycles

# it must fail on a netlist whose clamp on partition 0's fetch_rsp_valid is held open
rail-off-layout-selftest:
	@$(call views_first,$(RAIL_OFF_TOP_NETLIST),top) test -s $(RAIL_OFF_TOP_NETLIST) || { echo "no top netlist $(RAIL_OFF_TOP_NETLIST)"; exit 1; }
	@mkdir -p $(NETLIST_SIM_DIR)/rail_off_selftest
	@grep -v -E '^\s*[A-Za-z_][A-Za-z0-9_]*\s+\\?\S+\s*\(\s*\)\s*;\s*$$' $(RAIL_OFF_TOP_NETLIST) \
		| sed -f tests/cases/rail_off_open_clamp.sed > $(NETLIST_SIM_DIR)/rail_off_selftest/top.v
	@! grep -v -E '^\s*[A-Za-z_][A-Za-z0-9_]*\s+\\?\S+\s*\(\s*\)\s*;\s*$$' $(RAIL_OFF_TOP_NETLIST) \
		| cmp -s - $(NETLIST_SIM_DIR)/rail_off_selftest/top.v || { echo "rail-off-layout-selftest: the clamp was not found"; exit 1; }
	@! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-rail-off SIM_CHECK_DIR=$(NETLIST_SIM_DIR)/rail_off_selftest \
		SIM_TOP_NETLIST=$(NETLIST_SIM_DIR)/rail_off_selftest/top.v SIM_CHECK_THREADS=$(NETLIST_SIM_THREADS) \
		> $(NETLIST_SIM_DIR)/rail_off_selftest/run.out 2>&1
	@grep -q '^FAIL .*clamps open while the rail is off' $(NETLIST_SIM_DIR)/rail_off_selftest/run.out
	@echo "rail-off-layout-selftest: check-rail-off-layout fails with one fetch clamp held open"

.PHONY: check-rail-off-layout check-fill-latency-layout rail-off-layout-selftest
