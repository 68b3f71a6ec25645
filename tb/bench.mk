# testbench runs, built under build/bench

BENCH_DIR := $(BUILD)/bench
BENCH_TOP := silverbell_icf_tb
BENCH_PERIOD_NS := 0.6666
BENCH_THREADS ?= 4

# the package first, then every module
BENCH_RTL := rtl/icf_pkg.sv $(filter-out rtl/icf_pkg.sv,$(sort $(wildcard rtl/*.sv)))

BENCH_FILES := \
	tb/ram/icf_ram_fault_pkg.sv \
	tb/ram/fakeram7_64x256.sv \
	tb/ram/fakeram_32x46.sv \
	tb/cells/ICGx1_ASAP7_75t_R.sv \
	tb/icf_bench_pkg.sv \
	tb/icf_core_model.sv \
	tb/icf_l2_model.sv \
	tb/icf_ring_master.sv \
	tb/icf_power_model.sv \
	tb/icf_texture_source.sv \
	tb/icf_ref_model.sv \
	tb/silverbell_icf_tb.sv

# the clamps are built from kit cells, whose models are read where the kit keeps them
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# one entry per run, plus signs written as commas
BENCH_RUNS := \
	test=workload \
	test=random,seed=1 \
	test=collisions,seed=2 \
	test=dr1 \
	test=reset \
	test=ring \
	test=rail \
	test=bist \
	test=parity \
	test=table \
	test=starve \
	test=l2_reset_cut

# runs at WAYS = 4, the smaller accepted size, from a copy of the package made in the build folder
BENCH_WAYS4_RUNS := \
	test=starve \
	test=l2_reset_cut

BENCH_BINARY := $(BENCH_DIR)/obj/V$(BENCH_TOP)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_FILES) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		-j $(BENCH_THREADS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
		-v $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
		|| (tail -40 $(BENCH_DIR)/build.log; exit 1)

BENCH_WAYS4_DIR := $(BENCH_DIR)/ways4
BENCH_WAYS4_PKG := $(BENCH_WAYS4_DIR)/icf_pkg.sv
BENCH_WAYS4_BINARY := $(BENCH_WAYS4_DIR)/obj/V$(BENCH_TOP)

$(BENCH_WAYS4_PKG): rtl/icf_pkg.sv tb/bench.mk
	mkdir -p $(@D)
	sed 's/^\( *localparam int WAYS = \)8;/\14;/' $< > $@
	grep -q '^ *localparam int WAYS = 4;' $@ || (rm -f $@; echo "bench: no WAYS = 8 in rtl/icf_pkg.sv"; exit 1)

$(BENCH_WAYS4_BINARY): $(BENCH_WAYS4_PKG) $(BENCH_RTL) $(BENCH_FILES) tb/bench.mk
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		-j $(BENCH_THREADS) --top-module $(BENCH_TOP) -Mdir $(BENCH_WAYS4_DIR)/obj \
		-v $(BENCH_CELLS) $(BENCH_WAYS4_PKG) $(filter-out rtl/icf_pkg.sv,$(BENCH_RTL)) $(BENCH_FILES) \
		> $(BENCH_WAYS4_DIR)/build.log 2>&1 \
		|| (tail -40 $(BENCH_WAYS4_DIR)/build.log; exit 1)

# a run passes when its last line of its own is BENCH PASS
bench: $(BENCH_BINARY) $(BENCH_WAYS4_BINARY)
	@failed=0; total=0; \
	for entry in $(BENCH_RUNS:%=8:%) $(BENCH_WAYS4_RUNS:%=4:%); do \
		run=$${entry#*:}; \
		if [ "$${entry%%:*}" = 8 ]; then \
			binary=$(BENCH_BINARY); dir=$(BENCH_DIR); name=$$run; \
		else \
			binary=$(BENCH_WAYS4_BINARY); dir=$(BENCH_WAYS4_DIR); name="ways=4 $$run"; \
		fi; \
		log=$$dir/$$(echo $$run | tr '=,' '__').log; \
		args=$$(echo $$run | tr ',' ' ' | sed 's/\([^ ]*\)/+\1/g'); \
		start=$$(date +%s.%N); \
		$$binary $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		total=$$(echo "$$total + $$seconds" | bc); \
		last=$$(grep -v '^- ' $$log | tail -1); \
		printf '%-24s %6.1f s  %s\n' "$$name" "$$seconds" "$$last"; \
		grep '^FIGURE' $$log | sed 's/^/    /'; \
		if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then failed=1; grep -m 5 -e '^FAIL' -e '%Error' $$log | sed 's/^/    /'; fi; \
	done; \
	printf '%-24s %6.1f s\n' "all runs" "$$total"; \
	exit $$failed

# the same runs in the four-state simulator, all from one compile (the command is the tool include's
# bench_sim_batch); each run's output is kept as BENCH_DIR/sim/RUN.log. the time printed is the wall time
# of the whole batch, compile included, and the processor time that it took
BENCH_SIM_DIR := $(BENCH_DIR)/sim

bench-sim:
	@rm -rf $(BENCH_SIM_DIR) && mkdir -p $(BENCH_SIM_DIR)
	@for run in $(BENCH_RUNS); do \
		echo "$$(echo $$run | tr ',' ' ' | sed 's/\([^ ]*\)/+\1/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	done > $(BENCH_SIM_DIR)/runs.txt
	@start=$$(date +%s.%N); \
	/usr/bin/time -f '%U %S' -o $(BENCH_SIM_DIR)/cpu.txt \
		$(call bench_sim_batch,$(BENCH_SIM_DIR)/runs.txt,$(BENCH_SIM_DIR)/batch) > $(BENCH_SIM_DIR)/batch.log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	failed=0; row=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_SIM_DIR)/$$(echo $$run | tr '=,' '__').log; \
		cp $(BENCH_SIM_DIR)/batch/rows/$$row/stdout $$log 2>/dev/null || echo "no output" > $$log; \
		last=$$(tail -1 $$log); \
		exit_line=$$(grep "^$$row " $(BENCH_SIM_DIR)/batch/records.txt); \
		printf '%-24s %s  %s\n' "$$run" "$$last" "$${exit_line#* }"; \
		if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log || [ "$${exit_line#* }" != "V EXIT status=0" ]; then failed=1; fi; \
		row=$$((row + 1)); \
	done; \
	if [ $$status -ne 0 ]; then echo "bench-sim: the simulator exited $$status"; tail -5 $(BENCH_SIM_DIR)/batch.log; failed=1; fi; \
	printf '%-24s %6.1f s wall, %s s processor (user, system)\n' "all runs" "$$seconds" "$$(cat $(BENCH_SIM_DIR)/cpu.txt)"; \
	exit $$failed

.PHONY: bench bench-sim
