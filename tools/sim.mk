# the project's own short simulations: unknown values after reset, the rail switched off, fill latency
# all run in the four-state simulator, each for a few seconds, built and run under build/verification

SIM_CHECK_DIR := $(BUILD)/verification
SIM_CHECK_THREADS ?= 2
SIM_CHECK_SEED ?= 1
SIM_CHECK_RUN = timeout 300 $(SIM_EXE) sim --timescale 1ns/1ps --threads $(SIM_CHECK_THREADS) --build-threads $(SIM_CHECK_THREADS) \
	--seed $(SIM_CHECK_SEED) +incdir+$(ROOT)/tests

# the synthesized top, run with the partition RTL under it; empty runs the RTL
SIM_TOP_NETLIST ?=
SIM_SYNTH_NETLIST := $(BUILD)/silverbell_icf/1_synth.v

SIM_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS_RVT := $(addprefix $(SIM_CELL_DIR)/asap7sc7p5t_,SIMPLE_RVT_TT_201020.v AO_RVT_TT_201020.v OA_RVT_TT_201020.v \
	INVBUF_RVT_TT_201020.v SEQ_RVT_TT_220101.v)

SIM_CHECK_RTL := rtl/icf_pkg.sv $(filter-out rtl/icf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_CHECK_MODELS := tb/ram/icf_ram_fault_pkg.sv tb/ram/fakeram7_64x256.sv tb/ram/fakeram_32x46.sv
SIM_CHECK_BENCH := tests/check_pkg.sv tests/check_l2.sv tests/check_cores.sv tests/check_ring.sv tests/check_texture.sv \
	tests/check_fill_probe.sv

# file list: $(call sim_check_files,NETLIST,LIST,RTL), RTL being the sources when NETLIST is empty
# with a netlist, the RTL of every module it does not define is read for the partitions, and the kit's
# models of the other threshold voltages are copies of the regular ones under their names, which share
# the regular ones' primitives
sim_netlist_modules = $(shell grep -o '^module [A-Za-z0-9_]*' $(1) | cut -d' ' -f2)
sim_partition_rtl = rtl/icf_pkg.sv $(filter-out rtl/icf_pkg.sv rtl/silverbell_icf.sv \
	$(addprefix rtl/,$(addsuffix .sv,$(call sim_netlist_modules,$(1)))),$(sort $(wildcard rtl/*.sv)))

sim_check_files = mkdir -p $(SIM_CHECK_DIR)/cells && \
	if [ -z "$(1)" ]; then \
		printf '%s\n' $(if $(3),$(3),$(SIM_CHECK_RTL)) $(SIM_CHECK_MODELS) tb/cells/ICGx1_ASAP7_75t_R.sv \
			-v $(SIM_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v > $(2); \
	else \
		test -s $(1) || { echo "no netlist $(1)"; exit 1; }; \
		for vt in L SL; do \
			cat $(SIM_CELLS_RVT) | sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
				> $(SIM_CHECK_DIR)/cells/asap7sc7p5t_$$vt.v; \
		done; \
		printf '%s\n' $(call sim_partition_rtl,$(1)) $(1) $(SIM_CHECK_MODELS) \
			$(addprefix -v ,$(SIM_CELLS_RVT) $(SIM_CHECK_DIR)/cells/asap7sc7p5t_L.v $(SIM_CHECK_DIR)/cells/asap7sc7p5t_SL.v) \
			> $(2); \
	fi && \
	printf '%s\n' $(SIM_CHECK_BENCH) >> $(2)

# a run passes when the simulator exits 0 and the bench's last line of its own is CHECK PASS
sim_check_passed = grep -v '^- ' $(1) | grep -q '^CHECK PASS$$' && ! grep -q '^CHECK FAIL' $(1)

# unknown control outputs after reset, from an unknown start
# the top's assertions are left out of this run: from an unknown start they see an unknown reset at the
# first edges, before the synchronizer has a known value
SIM_XPROP_FLAGS := --no-assert -nospecify

sim_xprop = $(call sim_check_files,$(1),$(2).f,$(3)); \
	$(SIM_CHECK_RUN) $(SIM_XPROP_FLAGS) -f $(2).f tests/check_xprop_tb.sv --top check_xprop_tb > $(2).log 2>&1; \
	status=$$?; grep -E '^(CHECK|FAIL)' $(2).log | head -25; \
	[ $$status -eq 0 ] && $(call sim_check_passed,$(2).log)

check-xprop-rtl:
	@$(call sim_xprop,,$(SIM_CHECK_DIR)/xprop_rtl) || { tail -5 $(SIM_CHECK_DIR)/xprop_rtl.log; exit 1; }

check-xprop-netlist:
	@$(call sim_xprop,$(SIM_SYNTH_NETLIST),$(SIM_CHECK_DIR)/xprop_netlist) || { tail -5 $(SIM_CHECK_DIR)/xprop_netlist.log; exit 1; }

# the netlist run joins once synthesis has written the netlist
check-xprop: check-xprop-rtl
	@if [ -s $(SIM_SYNTH_NETLIST) ]; then \
		$(call sim_xprop,$(SIM_SYNTH_NETLIST),$(SIM_CHECK_DIR)/xprop_netlist) || { tail -5 $(SIM_CHECK_DIR)/xprop_netlist.log; exit 1; }; \
	else \
		echo "check-xprop: no synthesized top in $(SIM_SYNTH_NETLIST), the netlist run was not done"; \
	fi

# the rail through sleep, off and wake, with every partition output forced unknown while it is off
# registers start at 0, so that every unknown value comes from the forced outputs
SIM_RAIL_OFF_FLAGS := --x-initial 0 -initreg 0 -nospecify
SIM_RAIL_OFF_DIR = $(SIM_CHECK_DIR)/rail_off$(if $(SIM_TOP_NETLIST),_netlist,_rtl)

sim_rail_off = $(call sim_check_files,$(SIM_TOP_NETLIST),$(1).f); \
	$(SIM_CHECK_RUN) $(SIM_RAIL_OFF_FLAGS) -f $(1).f tests/check_rail_off_tb.sv --top check_rail_off_tb \
		--activity $(1).saif --activity-scope check_rail_off_tb.dut --activity-from 10 $(2) > $(1).log 2>&1; \
	status=$$?; grep -E '^(CHECK|FAIL)' $(1).log | head -25; \
	[ $$status -eq 0 ] && $(call sim_check_passed,$(1).log)

sim_unknown = python3 scripts/check_unknown.py --saif $(1).saif --scope check_rail_off_tb.dut --expect-forced \
	--design $(if $(SIM_TOP_NETLIST),$(SIM_TOP_NETLIST),rtl/silverbell_icf.sv) --partition rtl/icf_partition.sv

check-rail-off:
	@$(call sim_rail_off,$(SIM_RAIL_OFF_DIR)) || { tail -5 $(SIM_RAIL_OFF_DIR).log; exit 1; }
	@$(call sim_unknown,$(SIM_RAIL_OFF_DIR))

# fill latency of every beat to every subscriber's data macros
SIM_FILL_FLAGS := --x-initial 0 -initreg 0 -nospecify

sim_fill_latency = $(call sim_check_files,$(SIM_TOP_NETLIST),$(1).f); \
	$(SIM_CHECK_RUN) $(SIM_FILL_FLAGS) -f $(1).f tests/check_fill_latency_tb.sv --top check_fill_latency_tb $(2) \
		> $(1).log 2>&1; \
	status=$$?; grep -E '^(CHECK|FAIL|FIGURE)' $(1).log | head -25; \
	[ $$status -eq 0 ] && $(call sim_check_passed,$(1).log)

check-fill-latency:
	@$(call sim_fill_latency,$(SIM_CHECK_DIR)/fill_latency) || { tail -5 $(SIM_CHECK_DIR)/fill_latency.log; exit 1; }

# each check must fail on a bad input
# xprop: a copy of the RTL whose credit counter has no reset; rail-off: the rail switched off before the
# acknowledge; fill latency: three idle cycles between the beats of a line, with the beat order
# assertion dropped so that only the latency check can fail
SIM_SELFTEST_DIR := $(SIM_CHECK_DIR)/selftest

sim-selftest:
	@mkdir -p $(SIM_SELFTEST_DIR)/rtl
	@cp $(SIM_CHECK_RTL) $(SIM_SELFTEST_DIR)/rtl/
	@sed -i "/^\s*credit_count <= '0;/d" $(SIM_SELFTEST_DIR)/rtl/icf_l2_port.sv
	@! cmp -s rtl/icf_l2_port.sv $(SIM_SELFTEST_DIR)/rtl/icf_l2_port.sv || { echo "sim-selftest: the credit reset was not found"; exit 1; }
	@! ( $(call sim_xprop,,$(SIM_SELFTEST_DIR)/xprop,$(addprefix $(SIM_SELFTEST_DIR)/,$(SIM_CHECK_RTL))) ) > $(SIM_SELFTEST_DIR)/xprop.out 2>&1
	@grep -q '^FAIL .*l2_req_valid unknown' $(SIM_SELFTEST_DIR)/xprop.out
	@echo "sim-selftest: check-xprop fails on an unreset credit counter"
	@! ( $(call sim_rail_off,$(SIM_SELFTEST_DIR)/rail_off,+early_off) ) > $(SIM_SELFTEST_DIR)/rail_off.out 2>&1
	@grep -q '^FAIL .*clamps open while the rail is off' $(SIM_SELFTEST_DIR)/rail_off.out
	@! ( $(call sim_unknown,$(SIM_SELFTEST_DIR)/rail_off) ) > $(SIM_SELFTEST_DIR)/unknown.out 2>&1
	@grep -q '^UNKNOWN FAIL' $(SIM_SELFTEST_DIR)/unknown.out
	@echo "sim-selftest: check-rail-off fails when the rail goes off before the acknowledge"
	@! ( $(call sim_fill_latency,$(SIM_SELFTEST_DIR)/fill_latency,--no-assert +beat_gap=3) ) > $(SIM_SELFTEST_DIR)/fill.out 2>&1
	@grep -q '^FAIL .*written [0-9]* cycles after it was at the l2 port, limit 7' $(SIM_SELFTEST_DIR)/fill.out
	@echo "sim-selftest: check-fill-latency fails on idle cycles between beats"

.PHONY: check-xprop check-xprop-rtl check-xprop-netlist check-rail-off check-fill-latency sim-selftest
